# The project's own simulation checks: the four-state reset check of the chip and the scan shift through
# every chain. Each bench runs in four states from an unknown start, with the kit's cell, pad and SRAM
# models and no specify paths; only exit 0 with the bench's PASS line passes.
CHECKS_DIR := build/checks
CHECKS_THREADS ?= 4
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_MODELS := $(addprefix -v $(CHECKS_KIT)/,sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v \
  sg13g2_io/verilog/sg13g2_io.v sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CHECKS_SIM = $(POPPY) sim -nospecify --seed 1 --threads $(CHECKS_THREADS) +define+FUNCTIONAL $(CHECKS_MODELS)

.PHONY: checks fourstate-rtl fourstate-netlist fourstate-selftest
.PHONY: scan-sim-rpr_span scan-sim-polydeuces scan-sim-selftest-rpr_span scan-sim-selftest-polydeuces

checks: fourstate-rtl fourstate-netlist scan-sim-rpr_span scan-sim-polydeuces

# Runs a bench. Arguments: folder, top, sources, pass word, plusargs. The log keeps every line; the
# verdict lines are shown.
define run_bench
	mkdir -p $(1)
	printf '%s\n' $(3) > $(1)/files.f
	$(CHECKS_SIM) -f $(1)/files.f --top $(2) $(5) > $(1)/sim.log 2>&1; status=$$?; \
	  grep -v ': warning: ' $(1)/sim.log | tail -12; \
	  if [ $$status -ne 0 ] || ! grep -q '^$(4) PASS' $(1)/sim.log; then echo "$(2) failed, exit $$status"; exit 1; fi
endef

# Runs a bench that must fail on a bad input, with the line that must explain why.
define run_bad_bench
	mkdir -p $(1)
	printf '%s\n' $(3) > $(1)/files.f
	$(CHECKS_SIM) -f $(1)/files.f --top $(2) $(5) > $(1)/sim.log 2>&1; status=$$?; \
	  grep -v ': warning: ' $(1)/sim.log | tail -12; \
	  if [ $$status -eq 0 ] || ! grep -q '$(4) FAIL' $(1)/sim.log || ! grep -q '$(6)' $(1)/sim.log; then \
	    echo "$(2) did not fail as it must on $(1)"; exit 1; fi; \
	  echo "$(2) failed on the bad input, as it must"
endef

# four-state reset check
fourstate-rtl: $(RTL_FILES) checks/fourstate_tb.sv
	$(call run_bench,$(CHECKS_DIR)/fourstate_rtl,fourstate_tb,checks/fourstate_tb.sv $(RTL_FILES),FOURSTATE,)

fourstate-netlist: build/polydeuces/synth.v build/rpr_span/synth.v checks/fourstate_tb.sv
	$(call run_bench,$(CHECKS_DIR)/fourstate_netlist,fourstate_tb,checks/fourstate_tb.sv $(filter %.v,$^),FOURSTATE,)

# The line transmitter's control output loses its reset value in a copy of the RTL, so it stays unknown
# in reset.
FOURSTATE_BAD := $(CHECKS_DIR)/fourstate_bad
fourstate-selftest: $(RTL_FILES) checks/fourstate_tb.sv
	rm -rf $(FOURSTATE_BAD)
	mkdir -p $(FOURSTATE_BAD)/rtl
	cp $(RTL_FILES) $(FOURSTATE_BAD)/rtl/
	sed -i '/if (!rst_n) begin/,/end else begin/{/^\s*tx_ctl <= 1.b1;/d}' $(FOURSTATE_BAD)/rtl/line_tx.sv
	! cmp -s rtl/line_tx.sv $(FOURSTATE_BAD)/rtl/line_tx.sv
	$(call run_bad_bench,$(FOURSTATE_BAD),fourstate_tb,checks/fourstate_tb.sv $(addprefix $(FOURSTATE_BAD)/,$(RTL_FILES)),FOURSTATE,,east_tx_ctl unknown)

# Scan chains as a layout stage has them: the partition's two segments, then the top's four chains,
# each a top segment followed by a partition segment. The shift runs on the netlist of the same stage.
SCAN_STAGE ?= 3_place
SCAN_NETLIST ?= placed.v
SCAN_DIR := $(CHECKS_DIR)/$(SCAN_STAGE)

$(SCAN_DIR)/rpr_span.chains: build/rpr_span/$(SCAN_STAGE).odb checks/scan_chains.tcl
	mkdir -p $(@D)
	CHAIN_LEVEL=rpr_span CHAIN_DEF=build/rpr_span/$(SCAN_STAGE).def CHAIN_OUT=$@ \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) checks/scan_chains.tcl > $(@D)/rpr_span_chains.log 2>&1 \
	  || { grep -h -E 'CHAIN FAIL|Error' $(@D)/rpr_span_chains.log; exit 1; }
	grep -h 'CHAIN PASS' $(@D)/rpr_span_chains.log

$(SCAN_DIR)/polydeuces.chains: build/polydeuces/$(SCAN_STAGE).odb build/rpr_span/rpr_span.lef $(SCAN_DIR)/rpr_span.chains checks/scan_chains.tcl
	mkdir -p $(@D)
	CHAIN_LEVEL=polydeuces CHAIN_DEF=build/polydeuces/$(SCAN_STAGE).def CHAIN_OUT=$@ \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) checks/scan_chains.tcl > $(@D)/polydeuces_chains.log 2>&1 \
	  || { grep -h -E 'CHAIN FAIL|Error' $(@D)/polydeuces_chains.log; exit 1; }
	grep -h 'CHAIN PASS' $(@D)/polydeuces_chains.log

# shift through every chain in test mode, the level's own netlist first
SCAN_BENCH_FILES := checks/scan_shift_driver.sv
SCAN_NETLISTS_rpr_span := build/rpr_span/$(SCAN_NETLIST)
SCAN_NETLISTS_polydeuces := build/polydeuces/$(SCAN_NETLIST) build/rpr_span/$(SCAN_NETLIST)

define scan_sim
scan-sim-$(1): $(SCAN_DIR)/$(1).chains $(SCAN_NETLISTS_$(1)) $(SCAN_BENCH_FILES) checks/scan_shift_$(1)_tb.sv
	$$(call run_bench,$(SCAN_DIR)/scan_$(1),scan_shift_$(1)_tb,$(SCAN_BENCH_FILES) checks/scan_shift_$(1)_tb.sv $(SCAN_NETLISTS_$(1)),SCAN,+chains=$(SCAN_DIR)/$(1).chains)

# the scan data pin of the middle flop of chain 0 tied low in a copy of the netlist
scan-sim-selftest-$(1): $(SCAN_DIR)/$(1).chains $(SCAN_NETLISTS_$(1)) $(SCAN_BENCH_FILES) checks/scan_shift_$(1)_tb.sv checks/break_scan_link.tcl
	mkdir -p $(SCAN_DIR)/scan_$(1)_broken
	tclsh checks/break_scan_link.tcl $(firstword $(SCAN_NETLISTS_$(1))) $(SCAN_DIR)/$(1).chains 0 $(SCAN_DIR)/scan_$(1)_broken/broken.v
	$$(call run_bad_bench,$(SCAN_DIR)/scan_$(1)_broken,scan_shift_$(1)_tb,$(SCAN_BENCH_FILES) checks/scan_shift_$(1)_tb.sv $(SCAN_DIR)/scan_$(1)_broken/broken.v $(wordlist 2,9,$(SCAN_NETLISTS_$(1))),SCAN,+chains=$(SCAN_DIR)/$(1).chains,chain 0: .* wrong outputs)
endef
$(eval $(call scan_sim,rpr_span))
$(eval $(call scan_sim,polydeuces))
