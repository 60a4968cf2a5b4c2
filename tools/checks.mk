# The project's own simulation checks: the four-state reset check of the chip, the partitions'
# configuration copy and the counter clear on the RTL, the scan shift through every chain and the memory
# BIST run. Each bench runs in four states from an unknown start, with the kit's cell, pad and SRAM models
# and no specify paths; only exit 0 with the bench's PASS line passes.
CHECKS_DIR := build/checks
CHECKS_THREADS ?= 4
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_SRAM_MODEL := $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
CHECKS_MODELS = $(addprefix -v ,$(addprefix $(CHECKS_KIT)/,sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_io/verilog/sg13g2_io.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v) \
  $(CHECKS_SRAM_MODEL))
CHECKS_SIM = $(POPPY) sim -nospecify --seed 1 --threads $(CHECKS_THREADS) +define+FUNCTIONAL +define+CHIP_ID_HEX=$(CHIP_ID_HEX) \
  $(CHECKS_MODELS)

.PHONY: checks checks-selftest fourstate-rtl fourstate-netlist fourstate-final fourstate-selftest
.PHONY: config-copy-rtl config-copy-selftest counter-clear-rtl counter-clear-selftest
.PHONY: scan-sim-rpr_span scan-sim-polydeuces scan-sim-selftest-rpr_span scan-sim-selftest-polydeuces
.PHONY: scan-final-rpr_span scan-final-polydeuces scan-final-selftest-rpr_span scan-final-selftest-polydeuces
.PHONY: bist-final bist-final-selftest

# the cases at the pins of the chip on its RTL, each with its negative test, which CI runs too
CASES := config-copy counter-clear soft-reset-tx add-start add-reset cut-end wrap-flap ttl
.PHONY: cases cases-selftest
cases: $(addsuffix -rtl,$(CASES))
cases-selftest: $(addsuffix -selftest,$(CASES))

checks: fourstate-rtl fourstate-netlist fourstate-final cases scan-sim-rpr_span \
  scan-sim-polydeuces scan-final-rpr_span scan-final-polydeuces bist-final
checks-selftest: fourstate-selftest cases-selftest scan-sim-selftest-rpr_span \
  scan-sim-selftest-polydeuces scan-final-selftest-rpr_span scan-final-selftest-polydeuces bist-final-selftest

# The netlists and layouts are taken as they stand. They are never prerequisites, because their rules
# would rebuild a stale layout or synthesis in the shared build folder.
define need_files
	for file in $(1); do test -s $$file || { echo "no $$file"; exit 1; }; done
endef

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

fourstate-netlist: checks/fourstate_tb.sv
	$(call need_files,build/polydeuces/synth.v build/rpr_span/synth.v)
	$(call run_bench,$(CHECKS_DIR)/fourstate_netlist,fourstate_tb,checks/fourstate_tb.sv build/polydeuces/synth.v build/rpr_span/synth.v,FOURSTATE,)

fourstate-final: checks/fourstate_tb.sv
	$(call need_files,build/polydeuces/final.v build/rpr_span/final.v)
	$(call run_bench,$(CHECKS_DIR)/fourstate_final,fourstate_tb,checks/fourstate_tb.sv build/polydeuces/final.v build/rpr_span/final.v,FOURSTATE,)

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

# The partitions' STQ threshold copies against the register file after a datapath reset, a BIST run and a
# write in reset
config-copy-rtl: $(RTL_FILES) checks/config_copy_tb.sv checks/spi_host.svh
	$(call run_bench,$(CHECKS_DIR)/config_copy_rtl,config_copy_tb,checks/config_copy_tb.sv $(RTL_FILES),COPY,)

# The copy loads only in the cycle after the register file's value changes, as a clock gate enabled by
# the host write would, so it keeps its reset value after a datapath reset.
CONFIG_COPY_BAD := $(CHECKS_DIR)/config_copy_bad
config-copy-selftest: $(RTL_FILES) checks/config_copy_tb.sv checks/spi_host.svh checks/copy_on_write.sed
	rm -rf $(CONFIG_COPY_BAD)
	mkdir -p $(CONFIG_COPY_BAD)/rtl
	cp $(RTL_FILES) $(CONFIG_COPY_BAD)/rtl/
	sed -i -f checks/copy_on_write.sed $(CONFIG_COPY_BAD)/rtl/rpr_span.sv
	test $$(diff rtl/rpr_span.sv $(CONFIG_COPY_BAD)/rtl/rpr_span.sv | grep -c '^>') -eq 13
	$(call run_bad_bench,$(CONFIG_COPY_BAD),config_copy_tb,checks/config_copy_tb.sv $(addprefix $(CONFIG_COPY_BAD)/,$(RTL_FILES)),COPY,,west copy 20 after a datapath reset)

# A clearing write in the cycle of an event, in the cycle after it and two cycles after it, for one
# counter of each partition, at the register file's inputs
counter-clear-rtl: $(RTL_FILES) checks/counter_clear_tb.sv checks/spi_host.svh
	$(call run_bench,$(CHECKS_DIR)/counter_clear_rtl,counter_clear_tb,checks/counter_clear_tb.sv $(RTL_FILES),CLEAR,)

# Three copies of the register file: events registered without the clear's mask, events passing one more
# register after the masked one, and counters taking the events straight from the ports.
COUNTER_CLEAR_BAD := $(CHECKS_DIR)/counter_clear_unmasked $(CHECKS_DIR)/counter_clear_late $(CHECKS_DIR)/counter_clear_early
counter-clear-selftest: $(RTL_FILES) checks/counter_clear_tb.sv checks/spi_host.svh checks/late_event_stage.sed
	rm -rf $(COUNTER_CLEAR_BAD)
	for folder in $(COUNTER_CLEAR_BAD); do mkdir -p $$folder/rtl && cp $(RTL_FILES) $$folder/rtl/; done
	sed -i 's/^\(\s*ringlet_events <= {evt_ringlet1, evt_ringlet0}\) & ~ringlet_clear;/\1;/' \
	  $(CHECKS_DIR)/counter_clear_unmasked/rtl/reg_file.sv
	test $$(diff rtl/reg_file.sv $(CHECKS_DIR)/counter_clear_unmasked/rtl/reg_file.sv | grep -c '^>') -eq 1
	sed -i -f checks/late_event_stage.sed $(CHECKS_DIR)/counter_clear_late/rtl/reg_file.sv
	test $$(diff rtl/reg_file.sv $(CHECKS_DIR)/counter_clear_late/rtl/reg_file.sv | grep -c '^>') -eq 5
	sed -i -e 's/^  logic \[31:0\] ringlet_events;$$/&\n  wire [31:0] port_events = {evt_ringlet1, evt_ringlet0};/' \
	  -e 's/else if (ringlet_events\[i\])/else if (port_events[i])/' $(CHECKS_DIR)/counter_clear_early/rtl/reg_file.sv
	test $$(diff rtl/reg_file.sv $(CHECKS_DIR)/counter_clear_early/rtl/reg_file.sv | grep -c '^>') -eq 2
	$(call run_bad_bench,$(CHECKS_DIR)/counter_clear_unmasked,counter_clear_tb,checks/counter_clear_tb.sv $(addprefix $(CHECKS_DIR)/counter_clear_unmasked/,$(RTL_FILES)),CLEAR,,clear in the cycle of the event: read 00000001)
	$(call run_bad_bench,$(CHECKS_DIR)/counter_clear_late,counter_clear_tb,checks/counter_clear_tb.sv $(addprefix $(CHECKS_DIR)/counter_clear_late/,$(RTL_FILES)),CLEAR,,clear in the cycle after the event: read 00000001)
	$(call run_bad_bench,$(CHECKS_DIR)/counter_clear_early,counter_clear_tb,checks/counter_clear_tb.sv $(addprefix $(CHECKS_DIR)/counter_clear_early/,$(RTL_FILES)),CLEAR,,read 1 cycle after the event: read 00000002)

# Scan chains as the layout stages have them: the partition's two segments, then the top's four chains,
# each a top segment followed by a partition segment. The shift runs on the netlists of the same stages.
# The two levels name their stages differently, so each has its own stage variable.
SCAN_STAGE_rpr_span ?= 3_place
SCAN_STAGE_polydeuces ?= 3_place
SCAN_NETLIST ?= placed.v
FINAL_STAGE_rpr_span := 6_finish
FINAL_STAGE_polydeuces := 7_finish
SPAN_CHAINS := $(CHECKS_DIR)/$(SCAN_STAGE_rpr_span)/rpr_span.chains
TOP_CHAINS := $(CHECKS_DIR)/$(SCAN_STAGE_polydeuces)/polydeuces.chains

$(SPAN_CHAINS): build/rpr_span/$(SCAN_STAGE_rpr_span).def checks/scan_chains.tcl
	mkdir -p $(@D)
	CHAIN_LEVEL=rpr_span CHAIN_DEF=build/rpr_span/$(SCAN_STAGE_rpr_span).def CHAIN_OUT=$@ \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) checks/scan_chains.tcl > $(@D)/rpr_span_chains.log 2>&1 \
	  || { grep -h -E 'CHAIN FAIL|Error' $(@D)/rpr_span_chains.log; exit 1; }
	grep -h 'CHAIN PASS' $(@D)/rpr_span_chains.log

$(TOP_CHAINS): build/polydeuces/$(SCAN_STAGE_polydeuces).def $(SPAN_CHAINS) checks/scan_chains.tcl
	$(call need_files,build/rpr_span/rpr_span.lef)
	mkdir -p $(@D)
	CHAIN_LEVEL=polydeuces CHAIN_DEF=build/polydeuces/$(SCAN_STAGE_polydeuces).def CHAIN_OUT=$@ \
	  CHAIN_PARTITION=$(SPAN_CHAINS) \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) checks/scan_chains.tcl > $(@D)/polydeuces_chains.log 2>&1 \
	  || { grep -h -E 'CHAIN FAIL|Error' $(@D)/polydeuces_chains.log; exit 1; }
	grep -h 'CHAIN PASS' $(@D)/polydeuces_chains.log

# shift through every chain in test mode, the level's own netlist first
SCAN_BENCH_FILES := checks/scan_shift_driver.sv
SCAN_CHAINS_rpr_span := $(SPAN_CHAINS)
SCAN_CHAINS_polydeuces := $(TOP_CHAINS)
SCAN_NETLISTS_rpr_span := build/rpr_span/$(SCAN_NETLIST)
SCAN_NETLISTS_polydeuces := build/polydeuces/$(SCAN_NETLIST) build/rpr_span/$(SCAN_NETLIST)

define scan_sim
scan-sim-$(1): $(SCAN_CHAINS_$(1)) $(SCAN_NETLISTS_$(1)) $(SCAN_BENCH_FILES) checks/scan_shift_$(1)_tb.sv
	$$(call run_bench,$(dir $(SCAN_CHAINS_$(1)))scan_$(1),scan_shift_$(1)_tb,$(SCAN_BENCH_FILES) checks/scan_shift_$(1)_tb.sv $(SCAN_NETLISTS_$(1)),SCAN,+chains=$(SCAN_CHAINS_$(1)))

# the scan data pin of the middle flop of chain 0 tied low in a copy of the netlist
scan-sim-selftest-$(1): $(SCAN_CHAINS_$(1)) $(SCAN_NETLISTS_$(1)) $(SCAN_BENCH_FILES) checks/scan_shift_$(1)_tb.sv checks/break_scan_link.tcl
	mkdir -p $(dir $(SCAN_CHAINS_$(1)))scan_$(1)_broken
	tclsh checks/break_scan_link.tcl $(firstword $(SCAN_NETLISTS_$(1))) $(SCAN_CHAINS_$(1)) 0 $(dir $(SCAN_CHAINS_$(1)))scan_$(1)_broken/broken.v
	$$(call run_bad_bench,$(dir $(SCAN_CHAINS_$(1)))scan_$(1)_broken,scan_shift_$(1)_tb,$(SCAN_BENCH_FILES) checks/scan_shift_$(1)_tb.sv $(dir $(SCAN_CHAINS_$(1)))scan_$(1)_broken/broken.v $(wordlist 2,9,$(SCAN_NETLISTS_$(1))),SCAN,+chains=$(SCAN_CHAINS_$(1)),chain 0: .* wrong outputs)

# the same on the routed netlists
scan-final-$(1):
	$$(MAKE) --no-print-directory scan-sim-$(1) $$(FINAL_SCAN)

scan-final-selftest-$(1):
	$$(MAKE) --no-print-directory scan-sim-selftest-$(1) $$(FINAL_SCAN)
endef
FINAL_SCAN = SCAN_STAGE_rpr_span=$(FINAL_STAGE_rpr_span) SCAN_STAGE_polydeuces=$(FINAL_STAGE_polydeuces) SCAN_NETLIST=final.v
$(eval $(call scan_sim,rpr_span))
$(eval $(call scan_sim,polydeuces))

# March C- on all eleven SRAMs of the routed chip, started and read over SPI
BIST_NETLISTS := build/polydeuces/final.v build/rpr_span/final.v

bist-final: checks/bist_tb.sv
	$(call need_files,$(BIST_NETLISTS))
	$(call run_bench,$(CHECKS_DIR)/bist_final,bist_tb,checks/bist_tb.sv $(BIST_NETLISTS),BIST,)

# One cell stuck at 1 in one macro at a time, through a model of its own in place of the kit's. Each run
# must fail and name exactly that macro. The cell moves from run to run, so that the first and last
# address and data bit and bits across the word are tried.
BIST_MACROS := 0 1 2 3 4 5 6 7 8 9 10
BIST_CELL_0 := +stuck_address=0 +stuck_bit=0
BIST_CELL_1 := +stuck_address=511 +stuck_bit=63
BIST_CELL_2 := +stuck_address=1 +stuck_bit=7
BIST_CELL_3 := +stuck_address=510 +stuck_bit=13
BIST_CELL_4 := +stuck_address=256 +stuck_bit=20
BIST_CELL_5 := +stuck_address=255 +stuck_bit=27
BIST_CELL_6 := +stuck_address=421 +stuck_bit=42
BIST_CELL_7 := +stuck_address=85 +stuck_bit=34
BIST_CELL_8 := +stuck_address=170 +stuck_bit=49
BIST_CELL_9 := +stuck_address=341 +stuck_bit=56
BIST_CELL_10 := +stuck_address=128 +stuck_bit=62
BIST_PATH_0 := u_span_west/u_ptq.
BIST_PATH_1 := u_span_west/u_stq.u_ram0
BIST_PATH_2 := u_span_west/u_stq.u_ram1
BIST_PATH_3 := u_span_west/u_stq.u_ram2
BIST_PATH_4 := u_span_east/u_ptq.
BIST_PATH_5 := u_span_east/u_stq.u_ram0
BIST_PATH_6 := u_span_east/u_stq.u_ram1
BIST_PATH_7 := u_span_east/u_stq.u_ram2
BIST_PATH_8 := u_add_queue.
BIST_PATH_9 := u_drop_queue.
BIST_PATH_10 := u_steer_ram.
BIST_NAME_0 := west PTQ
BIST_NAME_1 := west STQ 0
BIST_NAME_2 := west STQ 1
BIST_NAME_3 := west STQ 2
BIST_NAME_4 := east PTQ
BIST_NAME_5 := east STQ 0
BIST_NAME_6 := east STQ 1
BIST_NAME_7 := east STQ 2
BIST_NAME_8 := add queue
BIST_NAME_9 := drop queue
BIST_NAME_10 := steering table

bist-final-selftest: $(addprefix bist-final-stuck-,$(BIST_MACROS))

define bist_stuck
bist-final-stuck-$(1): CHECKS_SRAM_MODEL :=
bist-final-stuck-$(1): checks/bist_tb.sv checks/bist_stuck_sram.sv
	$$(call need_files,$(BIST_NETLISTS))
	$$(call run_bad_bench,$(CHECKS_DIR)/bist_stuck_$(1),bist_tb,checks/bist_tb.sv checks/bist_stuck_sram.sv $(BIST_NETLISTS),BIST,+stuck_macro=$(BIST_PATH_$(1)) $(BIST_CELL_$(1)),failing macros: $(BIST_NAME_$(1))$$$$)
	test $$$$(grep -c '^stuck cell: ' $(CHECKS_DIR)/bist_stuck_$(1)/sim.log) -eq 1
endef
.PHONY: $(addprefix bist-final-stuck-,$(BIST_MACROS))
$(foreach macro,$(BIST_MACROS),$(eval $(call bist_stuck,$(macro))))

# Copies the RTL into a folder and applies a sed script to one file, which must change the given number of
# lines. Arguments: folder, file, sed options, lines.
define altered_rtl
	rm -rf $(1) && mkdir -p $(1)/rtl
	cp $(RTL_FILES) $(1)/rtl/
	sed -i $(3) $(1)/rtl/$(2)
	test $$(diff rtl/$(2) $(1)/rtl/$(2) | grep -c '^>') -eq $(4)
endef
DEPTH16_SED := -e 's/^\(  localparam int FIFO_DEPTH = \)6;$$/\116;/'

# a copy of the RTL with clock-crossing FIFOs of 16 entries, the partition's rules set to match
define depth16_rtl
	$(call altered_rtl,$(1),polydeuces.sv,$(DEPTH16_SED),1)
	sed -i 's/^\(  parameter int DEPTH = \)6$$/\116/' $(1)/rtl/rpr_span.sv
	test $$(diff rtl/rpr_span.sv $(1)/rtl/rpr_span.sv | grep -c '^>') -eq 1
endef

# A line soft reset in mid-frame on both transmit ports and on the drop port, then the frames held and
# the frames after the release, and a chip reset in mid-frame on all three in test mode, at the chip's
# FIFO depth and on a copy of the RTL at a depth of 16
.PHONY: soft-reset-tx-rtl soft-reset-tx-selftest
SOFT_RESET_BENCH := tb/tb_frame_pkg.sv tb/tb_line_source.sv tb/tb_line_monitor.sv tb/tb_spi_master.sv \
  checks/soft_reset_tx_tb.sv
SOFT_RESET_DEEP := $(CHECKS_DIR)/soft_reset_tx_depth16
soft-reset-tx-rtl: $(RTL_FILES) $(SOFT_RESET_BENCH) checks/chip_harness.svh
	$(call run_bench,$(CHECKS_DIR)/soft_reset_tx_rtl,soft_reset_tx_tb,$(SOFT_RESET_BENCH) $(RTL_FILES),SOFTRESET,)
	$(call depth16_rtl,$(SOFT_RESET_DEEP))
	$(call run_bench,$(SOFT_RESET_DEEP),soft_reset_tx_tb,$(SOFT_RESET_BENCH) $(addprefix $(SOFT_RESET_DEEP)/,$(RTL_FILES)),SOFTRESET,)

# The three transmitters take the line domain's reset again in a copy of the RTL, so the reset sends
# idle in place of the rest of the frame with no error character.
SOFT_RESET_BAD := $(CHECKS_DIR)/soft_reset_tx_bad
LINE_RESET_SED := -e 's/^\(\s*\.rst_n\s*\)(line_tx_rst_n),$$/\1(line_rst_n),/'

# In a second copy the transmitters' reset reads 1 in test mode, as with the test bypass input of their
# synchronizer stuck at 1, so rst_n closes their FIFOs but leaves the frames in progress running. The
# copy changes the transmitters' reset pins rather than the synchronizer's input, which would also keep
# them out of reset in operation.
SOFT_RESET_TEST_BAD := $(CHECKS_DIR)/soft_reset_tx_test_bad
TEST_BYPASS_SED := -e 's/^\(    \.rst_n     (line_tx_rst_n\)),$$/\1 | test_mode_p2c),/'
TEST_BYPASS_LINE := east_tx: ctl 0, data [0-9a-f]* while rst_n is low in test mode
soft-reset-tx-selftest: $(RTL_FILES) $(SOFT_RESET_BENCH) checks/chip_harness.svh
	$(call altered_rtl,$(SOFT_RESET_BAD),polydeuces.sv,$(LINE_RESET_SED),3)
	$(call run_bad_bench,$(SOFT_RESET_BAD),soft_reset_tx_tb,$(SOFT_RESET_BENCH) $(addprefix $(SOFT_RESET_BAD)/,$(RTL_FILES)),SOFTRESET,,east_tx: the frame cut by the line reset ended with control 07)
	$(call altered_rtl,$(SOFT_RESET_TEST_BAD),polydeuces.sv,$(TEST_BYPASS_SED),3)
	$(call run_bad_bench,$(SOFT_RESET_TEST_BAD),soft_reset_tx_tb,$(SOFT_RESET_BENCH) $(addprefix $(SOFT_RESET_TEST_BAD)/,$(RTL_FILES)),SOFTRESET,,$(TEST_BYPASS_LINE))

# Client starts at the fall and the rise of add_ready, and resets of the add and datapath domains with
# frames in the add queue, on the RTL and on a copy with 16-entry clock-crossing FIFOs
.PHONY: add-start-rtl add-start-selftest add-reset-rtl add-reset-selftest
ADD_START_BENCH := tb/tb_frame_pkg.sv tb/tb_line_monitor.sv checks/add_start_tb.sv
ADD_RESET_BENCH := tb/tb_frame_pkg.sv tb/tb_line_monitor.sv checks/add_reset_tb.sv
ADD_HOST := checks/add_host.svh checks/chip_harness.svh checks/spi_host.svh

add-start-rtl: $(RTL_FILES) $(ADD_START_BENCH) $(ADD_HOST)
	$(call run_bench,$(CHECKS_DIR)/add_start_rtl,add_start_tb,$(ADD_START_BENCH) $(RTL_FILES),ADDSTART,)
	$(call depth16_rtl,$(CHECKS_DIR)/add_start_depth16)
	$(call run_bench,$(CHECKS_DIR)/add_start_depth16,add_start_tb,$(ADD_START_BENCH) $(addprefix $(CHECKS_DIR)/add_start_depth16/,$(RTL_FILES)),ADDSTART,)

add-reset-rtl: $(RTL_FILES) $(ADD_RESET_BENCH) $(ADD_HOST)
	$(call run_bench,$(CHECKS_DIR)/add_reset_rtl,add_reset_tb,$(ADD_RESET_BENCH) $(RTL_FILES),ADDRESET,)
	$(call depth16_rtl,$(CHECKS_DIR)/add_reset_depth16)
	$(call run_bench,$(CHECKS_DIR)/add_reset_depth16,add_reset_tb,$(ADD_RESET_BENCH) $(addprefix $(CHECKS_DIR)/add_reset_depth16/,$(RTL_FILES)),ADDRESET,)

# The add port's line receiver takes start_enable from add_ready itself, as in release 1.3, so a start is
# judged by add_ready one edge after the host sampled it. A second copy keeps that mend but leaves out of
# the admission's count a start that line_rx takes once add_ready has fallen. In a third the add_abandoned
# event is the last value of the synchronized drop toggle alone, which counts every core cycle once an odd
# number of frames has been dropped. In a fourth the admission also takes a start when add_ready is
# launched at 1 at the host's own start edge, as in release 1.4, so a start at the edge at which add_ready
# rises is taken though the host sampled 0 there.
RISE_START_SED := -e 's/^\(  assign start_enable = \)ready_before;$$/\1add_ready | ready_before;/'
RISE_START_LINE := rising edge, [0-9]* idles: add_refused grew by 0, wanted 1$$
LATE_START_SED := -e 's/^\(    \.start_enable  (\)add_start_enable)/\1add_ready_c2p)/'
UNCOUNTED_START_SED := -e 's/\(started + {1.b0, frame_started\)}/\1 \& add_ready}/'
DROP_EVENT_SED := -e "s/^\(      evt_add_dropped <= \)dropped_seen \^ dropped_last;$$/\11'b0 ^ dropped_last;/"
DROP_EVENT_LINE := falling edge after an empty frame: add_abandoned grew by [0-9]*, wanted 1$$
add-start-selftest: $(RTL_FILES) $(ADD_START_BENCH) $(ADD_HOST)
	$(call altered_rtl,$(CHECKS_DIR)/add_start_late,polydeuces.sv,$(LATE_START_SED),1)
	$(call altered_rtl,$(CHECKS_DIR)/add_start_uncounted,add_admission.sv,$(UNCOUNTED_START_SED),1)
	$(call run_bad_bench,$(CHECKS_DIR)/add_start_late,add_start_tb,$(ADD_START_BENCH) $(addprefix $(CHECKS_DIR)/add_start_late/,$(RTL_FILES)),ADDSTART,,falling edge after an empty frame: add_refused grew by 1)
	$(call run_bad_bench,$(CHECKS_DIR)/add_start_uncounted,add_start_tb,$(ADD_START_BENCH) $(addprefix $(CHECKS_DIR)/add_start_uncounted/,$(RTL_FILES)),ADDSTART,,falling edge three edges into a frame: add_ready rose while the frame started at E + 3 was open)
	$(call altered_rtl,$(CHECKS_DIR)/add_start_drop_event,add_admission.sv,$(DROP_EVENT_SED),1)
	$(call run_bad_bench,$(CHECKS_DIR)/add_start_drop_event,add_start_tb,$(ADD_START_BENCH) $(addprefix $(CHECKS_DIR)/add_start_drop_event/,$(RTL_FILES)),ADDSTART,,$(DROP_EVENT_LINE))
	$(call altered_rtl,$(CHECKS_DIR)/add_start_rise,add_admission.sv,$(RISE_START_SED),1)
	$(call run_bad_bench,$(CHECKS_DIR)/add_start_rise,add_start_tb,$(ADD_START_BENCH) $(addprefix $(CHECKS_DIR)/add_start_rise/,$(RTL_FILES)),ADDSTART,,$(RISE_START_LINE))

# A reset leaves no release pending in the admission, as in release 1.3, so add_ready rises after a reset
# without the check for room in both halves.
NO_PENDING_SED := -e 's/^\(  localparam logic \[1:0\] RELEASE_PENDING = 2.b\)10;/\100;/'
add-reset-selftest: $(RTL_FILES) $(ADD_RESET_BENCH) $(ADD_HOST)
	$(call altered_rtl,$(CHECKS_DIR)/add_reset_bad,add_admission.sv,$(NO_PENDING_SED),1)
	$(call run_bad_bench,$(CHECKS_DIR)/add_reset_bad,add_reset_tb,$(ADD_RESET_BENCH) $(addprefix $(CHECKS_DIR)/add_reset_bad/,$(RTL_FILES)),ADDRESET,,add reset over a full half: the first frame left on west_tx with byte 32 on differing)

# A class A frame cut through behind queued frames, with end words of one and two bytes, unwrapped and
# wrapped, at the depth as built and at 16 (a copy of the top and the partition with both depths at 16).
# Every word of a cut-through or wrap frame must find room at the egress output register. Then a flap of
# the west span while the east egress forwards, which must leave it forwarding within the wrap bound.
.PHONY: cut-end-rtl cut-end-selftest wrap-flap-rtl wrap-flap-selftest
CUT_END_BENCH := tb/tb_frame_pkg.sv tb/tb_line_source.sv tb/tb_line_monitor.sv tb/tb_spi_master.sv checks/cut_end_tb.sv
CUT_END_DEEP := $(CHECKS_DIR)/cut_end_depth16
CUT_END_BAD := $(CHECKS_DIR)/cut_end_bad
CUT_END_LINE := tries damaged Y: first depth 6, unwrapped, Y 1457 bytes behind X and the client frame, gap [0-9]*, \
  cut through: Y left as 1449 bytes ending with 0xfe
WRAP_FLAP_BENCH := tb/tb_frame_pkg.sv tb/tb_line_source.sv tb/tb_line_monitor.sv tb/tb_spi_master.sv \
  checks/wrap_flap_tb.sv
WRAP_FLAP_BAD := $(CHECKS_DIR)/wrap_flap_bad

cut-end-rtl: $(RTL_FILES) $(CUT_END_BENCH)
	$(call depth16_rtl,$(CUT_END_DEEP))
	$(call run_bench,$(CHECKS_DIR)/cut_end_rtl,cut_end_tb,$(CUT_END_BENCH) $(RTL_FILES),CUTEND,+fifo_depth=6)
	$(call run_bench,$(CUT_END_DEEP),cut_end_tb,$(CUT_END_BENCH) $(addprefix $(CUT_END_DEEP)/,$(RTL_FILES)),CUTEND,+fifo_depth=16)

# The release 1.3 rule in a copy: queued words paced below DEPTH - 3, and a cut-through start in off and a
# wrap grant on room for the three header words alone.
HEADER_ROOM_SED := -e "s/^\(  localparam logic \[6:0\] CUT_LIMIT = \)7'((8 \* DEPTH - 21) \/ 9);$$/\17'(DEPTH - 2);/"
cut-end-selftest: $(RTL_FILES) $(CUT_END_BENCH)
	$(call altered_rtl,$(CUT_END_BAD),egress_select.sv,$(HEADER_ROOM_SED),1)
	$(call run_bad_bench,$(CUT_END_BAD),cut_end_tb,$(CUT_END_BENCH) $(addprefix $(CUT_END_BAD)/,$(RTL_FILES)),CUTEND,+fifo_depth=6,$(CUT_END_LINE))

wrap-flap-rtl: $(RTL_FILES) $(WRAP_FLAP_BENCH) checks/chip_harness.svh
	$(call run_bench,$(CHECKS_DIR)/wrap_flap_rtl,wrap_flap_tb,$(WRAP_FLAP_BENCH) $(RTL_FILES),WRAPFLAP,)

# The release 1.3 hold in a copy: the egress ignores it while its request differs from its state.
HOLD_SED := -e 's/^  assign held = hold;$$/  assign held = hold \& (request == state);/'
wrap-flap-selftest: $(RTL_FILES) $(WRAP_FLAP_BENCH) checks/chip_harness.svh
	$(call altered_rtl,$(WRAP_FLAP_BAD),egress_select.sv,$(HOLD_SED),1)
	$(call run_bad_bench,$(WRAP_FLAP_BAD),wrap_flap_tb,$(WRAP_FLAP_BENCH) $(addprefix $(WRAP_FLAP_BAD)/,$(RTL_FILES)),WRAPFLAP,,flaps did not leave the east egress forwarding)

# Transit frames on both ringlets with TTL values that set each bit of the expiry compare, judged at the far
# span's transmit port and by the ttl_expired counters
.PHONY: ttl-rtl ttl-selftest
TTL_BENCH := tb/tb_frame_pkg.sv tb/tb_line_source.sv tb/tb_line_monitor.sv checks/ttl_tb.sv
TTL_BAD := $(CHECKS_DIR)/ttl_bad
ttl-rtl: $(RTL_FILES) $(TTL_BENCH) checks/chip_harness.svh checks/spi_host.svh
	$(call run_bench,$(CHECKS_DIR)/ttl_rtl,ttl_tb,$(TTL_BENCH) $(RTL_FILES),TTL,)

# The expiry compare leaves out TTL bit 7 in a copy, so frames with TTL 128 and 129 expire as well.
EXPIRY_SED := -e "s/^\(    ttl_expired = ttl\[\)7\(:1\] == 7'd0;\)$$/\16\2/"
ttl-selftest: $(RTL_FILES) $(TTL_BENCH) checks/chip_harness.svh checks/spi_host.svh
	$(call altered_rtl,$(TTL_BAD),transit_unit.sv,$(EXPIRY_SED),1)
	$(call run_bad_bench,$(TTL_BAD),ttl_tb,$(TTL_BENCH) $(addprefix $(TTL_BAD)/,$(RTL_FILES)),TTL,,ringlet 0 TTL 128: passed 0 of 2)
