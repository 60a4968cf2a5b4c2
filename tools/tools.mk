GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
# the layout scripts keep to OpenROAD commands and run in the place and route tool
PNR ?= $(LAYPNR)
SYNTH_THREADS ?= 8
EQCHECK_WALL_S ?= 3600

IHP_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_SLOW_LIB := $(IHP_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAM_SLOW_LIB := $(IHP_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# packages first
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

# the partition is a black box at the top, timed by its view once it has one
RPR_SPAN_SLOW_LIB ?= build/rpr_span/rpr_span_slow_1p08V_125C.lib
SYNTH_ENV_rpr_span :=
SYNTH_ENV_polydeuces := SYNTH_BLACKBOX=rpr_span SYNTH_BLACKBOX_LIB=$(RPR_SPAN_SLOW_LIB)
REF_BOXES_rpr_span :=
REF_BOXES_polydeuces := --blackbox rpr_span

# equivalence
EQ_CLOCKS_rpr_span := 'core_clk'
EQ_CLOCKS_polydeuces := 'core_clk', 'line_clk', 'east_rx_clk', 'west_rx_clk', 'add_clk', 'spi_sck'
EQ_RESET_rpr_span := {rst_n: 0, bist_rst_n: 0}
EQ_RESET_polydeuces := {rst_n: 0}
# several asynchronous clocks: pulses and crossings are left to the timing and crossing checks
EQ_EXTRA_polydeuces := control_rule: off
# The partition's resets leave its own reset synchronizers, and the pulse rule then finds no partner for
# registers that reset to 1 and are held in their complement (INCONCLUSIVE, exit 2). Glitches on those
# resets are left to the timing and crossing checks, as at the top.
EQ_EXTRA_rpr_span := control_rule: off
EQ_NETLIST ?= synth.v
EQ_REMOVE_PORTS ?=

# Writes the checker's job into eq/ of a folder and runs it there. Arguments: folder, failure message. The
# job is set by the EQ_JOB variables of the calling target, and a job without clock gates, held inputs or
# extra settings leaves their lines out.
EQ_JOB_REF = 'eq/ref.v', 'eq/ref.v.boxes'
EQ_JOB_NETLIST = 'eq/netlist.v', 'eq/ref.v.boxes'
EQ_JOB_HINTS = 'eq/hints'
EQ_JOB_WALL_S = $(EQCHECK_WALL_S)
EQ_JOB_THREADS = $(SYNTH_THREADS)
define eq_proof
	printf '%s\n' \
	  "input_paths:" \
	  "  - [$(EQ_JOB_REF)]" \
	  "  - [$(EQ_JOB_NETLIST)]" \
	  "verilog_design1_top: '$(EQ_JOB_TOP)'" \
	  "verilog_design2_top: '$(EQ_JOB_TOP)'" \
	  "liberty_files: [$(EQ_JOB_LIBS)]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [$(EQ_JOB_CLOCKS)]" \
	  $(if $(EQ_JOB_GATES),"clock_gates: $(EQ_JOB_GATES)") \
	  "reset: $(EQ_JOB_RESET)" \
	  "reset_cycles: 4" \
	  $(if $(EQ_JOB_HELD),"constants: {$(EQ_JOB_HELD)}") \
	  "hints: [$(EQ_JOB_HINTS)]" \
	  "budget_wall_s: $(EQ_JOB_WALL_S)" \
	  "threads: $(EQ_JOB_THREADS)" \
	  "report_json: 'eq/report.json'" \
	  "log_file: 'eq/eqcheck.log'" \
	  $(if $(EQ_JOB_EXTRA),"$(EQ_JOB_EXTRA)") > $(1)/eq/job.yaml
	cd "$$(realpath $(1))" && $(EQCHECK) --config eq/job.yaml > eq/eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eq/eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "$(2), exit $$status"; exit 1; fi
endef

.PHONY: synth synth-rpr_span synth-polydeuces

synth: synth-rpr_span synth-polydeuces
synth-rpr_span: build/rpr_span/synth.v
synth-polydeuces: build/polydeuces/synth.v
build/polydeuces/synth.v: $(wildcard $(RPR_SPAN_SLOW_LIB))

build/%/synth.v: $(RTL_FILES) constraints/%.sdc tools/synth.tcl
	mkdir -p $(@D)
	rm -f $@
	$(SYNTH_ENV_$*) SDC_FILE=constraints/$*.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(GATESYN) tools/synth.tcl $* $(@D) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# The checker refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with every input in eq/ below it. Only exit 0 is a pass. Stitched scan outputs are taken off
# both the reference and the netlist copy. Reads past the end of the queues' prefetch buffers are x in
# the RTL, so an x of the reference may take any value.
equiv-rpr_span equiv-polydeuces: EQ_JOB_TOP = $*
equiv-rpr_span equiv-polydeuces: EQ_JOB_LIBS = '$(STDCELL_SLOW_LIB)', '$(IO_SLOW_LIB)', '$(SRAM_SLOW_LIB)'
equiv-rpr_span equiv-polydeuces: EQ_JOB_CLOCKS = $(EQ_CLOCKS_$*)
equiv-rpr_span equiv-polydeuces: EQ_JOB_GATES = as_enables
equiv-rpr_span equiv-polydeuces: EQ_JOB_RESET = $(EQ_RESET_$*)
equiv-rpr_span equiv-polydeuces: EQ_JOB_HELD = scan_en: 0
equiv-rpr_span equiv-polydeuces: EQ_JOB_EXTRA = $(EQ_EXTRA_$*)
equiv-%: build/%/synth.v
	mkdir -p build/$*/eq
	rm -f build/$*/eq/pass
	$(GATESYN) ref --top $* --lib $(STDCELL_SLOW_LIB) --lib $(IO_SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  $(REF_BOXES_$*) $(addprefix --remove-port ,$(EQ_REMOVE_PORTS)) \
	  --findings build/$*/eq/ref.findings -o build/$*/eq/ref.v $(RTL_FILES) > build/$*/eq/ref.log 2>&1 \
	  || { tail -20 build/$*/eq/ref.log; exit 1; }
	cp build/$*/$(EQ_NETLIST) build/$*/eq/netlist.v
	for port in $(EQ_REMOVE_PORTS); do \
	  sed -i -E -e "1,/\);/{/^\s*$$port,\s*$$/d; s/,\s*$$port\);/);/}" \
	    -e "s/^(\s*)output(\s+(\[[^]]*\]\s*)?)$$port;/\1wire\2$$port;/" build/$*/eq/netlist.v; \
	done
	$(call eq_proof,build/$*,equivalence of $* failed)
	touch build/$*/eq/pass

# The CRC and HEC registers of the receive unit are where sign-off's rtl check falls back on random cycles.
# The negative test inverts the next state of one of them in a copy of the partition's netlist, and the
# proof must find the difference (exit 1), not merely end without an answer.
EQ_FLIPPED := build/rpr_span/eq_flipped
EQ_FLIPPED_REGISTER := u_rx\.fcs_crc\[1\]
.PHONY: equiv-selftest flipped-proof
equiv-selftest:
	$(MAKE) equiv-rpr_span EQ_NETLIST=synth.v EQ_REMOVE_PORTS=
	rm -rf $(EQ_FLIPPED) && mkdir -p $(EQ_FLIPPED)/eq
	cp -r build/rpr_span/eq/ref.v build/rpr_span/eq/ref.v.boxes build/rpr_span/eq/hints $(EQ_FLIPPED)/eq/
	next=$$(sed -n -E '/^\s*sg13g2_\S+ \\$(EQ_FLIPPED_REGISTER)\$$/,/\);/ s/^\s*\.D\(([^)]*)\),?$$/\1/p' build/rpr_span/synth.v); \
	test -n "$$next" || { echo "no data pin found on $(EQ_FLIPPED_REGISTER)"; exit 1; }; \
	sed -E -e '/^\s*sg13g2_\S+ \\$(EQ_FLIPPED_REGISTER)\$$/,/\);/ s/\.D\([^)]*\)/.D(flipped_next)/' \
	  -e '0,/^(\s*)wire /s//\1wire flipped_next;\n&/' \
	  -e "s/^endmodule/  sg13g2_inv_1 flipped_inv (.A($$next), .Y(flipped_next));\nendmodule/" \
	  build/rpr_span/synth.v > $(EQ_FLIPPED)/eq/netlist.v
	test $$(diff build/rpr_span/synth.v $(EQ_FLIPPED)/eq/netlist.v | grep -c '^>') -eq 3
	if $(MAKE) flipped-proof; then echo "the proof passed a partition with an inverted CRC register"; exit 1; fi
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQ_FLIPPED)/eq/eqcheck.out
	grep -q 'suspect: $(EQ_FLIPPED_REGISTER)' $(EQ_FLIPPED)/eq/eqcheck.out
	echo "equiv-selftest: the inverted CRC register is found"

flipped-proof: EQ_JOB_TOP = rpr_span
flipped-proof: EQ_JOB_LIBS = '$(STDCELL_SLOW_LIB)', '$(IO_SLOW_LIB)', '$(SRAM_SLOW_LIB)'
flipped-proof: EQ_JOB_CLOCKS = $(EQ_CLOCKS_rpr_span)
flipped-proof: EQ_JOB_GATES = as_enables
flipped-proof: EQ_JOB_RESET = $(EQ_RESET_rpr_span)
flipped-proof: EQ_JOB_HELD = scan_en: 0
flipped-proof: EQ_JOB_EXTRA = $(EQ_EXTRA_rpr_span)
flipped-proof: EQ_JOB_WALL_S = 600
flipped-proof:
	$(call eq_proof,$(EQ_FLIPPED),the flipped partition is not proved)

# The chip's placed netlist with the partition's placed netlist in both instances, against the whole RTL
# with scan_en and test_mode held at 0: this proves that the scan chains leave every functional path as it
# was. The checker would take the signal pads for boxes, which the held pins could not pass, so they are
# read as their function (p2c = pad, pad = c2p) and the supply pads as empty cells.
EQ_CHIP := build/polydeuces/eq_chip
.PHONY: equiv-chip
equiv-chip: EQ_JOB_REF = 'eq/ref.v', 'eq/pads.v'
equiv-chip: EQ_JOB_NETLIST = 'eq/netlist.v', 'eq/rpr_span.v', 'eq/pads.v'
equiv-chip: EQ_JOB_TOP = polydeuces
equiv-chip: EQ_JOB_LIBS = '$(STDCELL_SLOW_LIB)', '$(SRAM_SLOW_LIB)'
equiv-chip: EQ_JOB_CLOCKS = $(EQ_CLOCKS_polydeuces)
equiv-chip: EQ_JOB_GATES = as_enables
equiv-chip: EQ_JOB_RESET = $(EQ_RESET_polydeuces)
equiv-chip: EQ_JOB_HELD = scan_en: 0, test_mode: 0
equiv-chip: EQ_JOB_HINTS = 'eq/hints_top', 'eq/hints_span'
equiv-chip: EQ_JOB_EXTRA = $(EQ_EXTRA_polydeuces)
equiv-chip: build/polydeuces/3_place.odb build/rpr_span/3_place.odb
	mkdir -p $(EQ_CHIP)/eq
	rm -rf $(EQ_CHIP)/eq/pass $(EQ_CHIP)/eq/hints_*
	$(GATESYN) ref --top polydeuces --lib $(STDCELL_SLOW_LIB) --lib $(IO_SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  --findings $(EQ_CHIP)/eq/ref.findings -o $(EQ_CHIP)/eq/ref.v $(RTL_FILES) > $(EQ_CHIP)/eq/ref.log 2>&1 \
	  || { tail -20 $(EQ_CHIP)/eq/ref.log; exit 1; }
	cp build/polydeuces/placed.v $(EQ_CHIP)/eq/netlist.v
	cp build/rpr_span/placed.v $(EQ_CHIP)/eq/rpr_span.v
	cp -r build/polydeuces/eq/hints $(EQ_CHIP)/eq/hints_top
	cp -r build/rpr_span/eq/hints $(EQ_CHIP)/eq/hints_span
	printf '%s\n' \
	  "module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);" \
	  "  assign p2c = pad;" \
	  "endmodule" \
	  "module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);" \
	  "  assign pad = c2p;" \
	  "endmodule" > $(EQ_CHIP)/eq/pads.v
	for cell in IOPadVdd IOPadVss IOPadIOVdd IOPadIOVss; do \
	  printf '%s\n' "module sg13g2_$$cell (inout iovdd, inout iovss, inout vdd, inout vss);" "endmodule" >> $(EQ_CHIP)/eq/pads.v; \
	done
	$(call eq_proof,$(EQ_CHIP),equivalence of the placed chip failed)
	touch $(EQ_CHIP)/eq/pass

# the implementation tools that CI needs on the machine
.PHONY: check-tools
check-tools:
	for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY); do \
	  command -v $$tool > /dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done

# line_rx's byte store was restated after the RTL freeze (commit 3ddd155) with one write enable per byte
# lane: the restated module, synthesized, is proved equal to the frozen RTL. The restated module clocks its
# lanes and output word through clock gates, which the proof reads as enables with scan_en held at 0, so the
# frozen text gains that port, unread. The negative test writes the first byte of a word into the wrong
# lane and must not prove.
RESTATED_FROZEN := 3ddd155
EQ_RESTATED := build/restated
.PHONY: equiv-restated equiv-restated-selftest
equiv-restated:
	$(MAKE) restated-proof RESTATED_DIR=$(EQ_RESTATED)/line_rx RESTATED_RTL=rtl/line_rx.sv

equiv-restated-selftest:
	mkdir -p $(EQ_RESTATED)/broken
	sed 's/3.(7 - lane)/3'"'"'(6 - lane)/' rtl/line_rx.sv > $(EQ_RESTATED)/broken/line_rx.sv
	! cmp -s rtl/line_rx.sv $(EQ_RESTATED)/broken/line_rx.sv
	if $(MAKE) restated-proof RESTATED_DIR=$(EQ_RESTATED)/broken_proof RESTATED_RTL=$(EQ_RESTATED)/broken/line_rx.sv; then \
	  echo "the proof passed a line_rx that stores bytes in the wrong lane"; exit 1; \
	fi
	echo "equiv-restated-selftest: the broken byte store is refused"

.PHONY: restated-proof
restated-proof: EQ_JOB_TOP = line_rx
restated-proof: EQ_JOB_LIBS = '$(STDCELL_SLOW_LIB)'
restated-proof: EQ_JOB_CLOCKS = 'clk'
restated-proof: EQ_JOB_RESET = {rst_n: 0}
restated-proof: EQ_JOB_WALL_S = 600
restated-proof: EQ_JOB_THREADS = 4
restated-proof: EQ_JOB_GATES = as_enables
restated-proof: EQ_JOB_HELD = scan_en: 0
restated-proof:
	rm -rf $(RESTATED_DIR) && mkdir -p $(RESTATED_DIR)/eq
	git show $(RESTATED_FROZEN):rtl/line_rx.sv | sed 's/^\(  input  logic        out_closed\)$$/\1,\n  input  logic        scan_en/' \
	  > $(RESTATED_DIR)/eq/frozen.sv
	test $$(git show $(RESTATED_FROZEN):rtl/line_rx.sv | diff - $(RESTATED_DIR)/eq/frozen.sv | grep -c '^>') -eq 2
	$(GATESYN) --top line_rx --lib $(STDCELL_SLOW_LIB) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --threads 4 --same-polarity --stages $(RESTATED_DIR)/eq/hints -o $(RESTATED_DIR)/eq/netlist.v $(RESTATED_RTL) rtl/clock_gate.sv \
	  > $(RESTATED_DIR)/synth.log 2>&1 || { tail -20 $(RESTATED_DIR)/synth.log; exit 1; }
	$(GATESYN) ref --top line_rx --lib $(STDCELL_SLOW_LIB) -o $(RESTATED_DIR)/eq/ref.v $(RESTATED_DIR)/eq/frozen.sv \
	  > $(RESTATED_DIR)/ref.log 2>&1 || { tail -20 $(RESTATED_DIR)/ref.log; exit 1; }
	$(call eq_proof,$(RESTATED_DIR),line_rx as restated is not proved equal to the frozen RTL)
