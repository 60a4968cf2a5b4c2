# Class A cut-through in core cycles, from the pop of word 0 at the receive FIFO to its write into the
# transmit FIFO, on the RTL and on the routed netlists of both levels. The bench logs the events at the
# partition pins and checks/cut_through.py judges each case against the limit of 8 cycles.
CUT_THROUGH_PYTHON ?= python3
CUT_THROUGH_BENCH := tb/tb_frame_pkg.sv tb/tb_line_source.sv tb/tb_line_monitor.sv tb/tb_spi_master.sv \
  checks/cut_through_tb.sv
CUT_THROUGH_NETLISTS := build/polydeuces/final.v build/rpr_span/final.v
CUT_THROUGH_BAD := $(CHECKS_DIR)/cut_through_selftest

.PHONY: cut-through-rtl cut-through-final cut-through-selftest

# Runs the bench. Arguments: folder, sources. The event lines are kept in the log only.
define cut_through_sim
	mkdir -p $(1)
	printf '%s\n' $(2) > $(1)/files.f
	$(CHECKS_SIM) -f $(1)/files.f --top cut_through_tb > $(1)/sim.log 2>&1; status=$$?; \
	  grep -v -e ': warning: ' -e '^ct ' $(1)/sim.log | tail -12; \
	  if [ $$status -ne 0 ] || ! grep -q '^CUTTHROUGH PASS' $(1)/sim.log; then echo "cut_through_tb failed, exit $$status"; exit 1; fi
endef

define cut_through_judge
	$(CUT_THROUGH_PYTHON) checks/cut_through.py $(1)/sim.log > $(1)/report.txt 2>&1; status=$$?; \
	  cat $(1)/report.txt; exit $$status
endef

cut-through-rtl: $(RTL_FILES) $(CUT_THROUGH_BENCH) checks/cut_through.py
	$(call cut_through_sim,$(CHECKS_DIR)/cut_through_rtl,$(CUT_THROUGH_BENCH) $(RTL_FILES))
	$(call cut_through_judge,$(CHECKS_DIR)/cut_through_rtl)

cut-through-final: $(CUT_THROUGH_BENCH) checks/cut_through.py
	$(call need_files,$(CUT_THROUGH_NETLISTS))
	$(call cut_through_sim,$(CHECKS_DIR)/cut_through_final,$(CUT_THROUGH_BENCH) $(CUT_THROUGH_NETLISTS))
	$(call cut_through_judge,$(CHECKS_DIR)/cut_through_final)

# Judges a log that must fail, with the line that must explain why. Arguments: log, line.
define cut_through_must_fail
	$(CUT_THROUGH_PYTHON) checks/cut_through.py $(1) > $(1).report 2>&1; status=$$?; grep -h '$(2)' $(1).report; \
	  if [ $$status -eq 0 ] || ! grep -q '$(2)' $(1).report; then echo "cut_through.py did not fail as it must on $(1)"; exit 1; fi
endef

# Bad copies of a log from the RTL, which itself must pass: the first quiet probe of ringlet 0 written
# 9 cycles after its pop, every probe of one case taken out, the probes of an end case that reached the
# cycle after the end word taken out, and an end event with a kind that does not exist. Then the bench on
# a top whose west partition instance has another name, where the probes are missing.
cut-through-selftest: $(RTL_FILES) $(CUT_THROUGH_BENCH) checks/cut_through.py
	$(call cut_through_sim,$(CUT_THROUGH_BAD),$(CUT_THROUGH_BENCH) $(RTL_FILES))
	$(CUT_THROUGH_PYTHON) checks/cut_through.py $(CUT_THROUGH_BAD)/sim.log > $(CUT_THROUGH_BAD)/sim.log.report 2>&1 || \
	  { tail -5 $(CUT_THROUGH_BAD)/sim.log.report; exit 1; }
	awk '$$1 == "ct" && $$2 == "probe" && $$4 == "ringlet0/unwrapped/quiet" && key == "" { key = $$3 } \
	  $$1 == "ct" && $$2 == "pop" && $$5 == key { pop = $$3 } \
	  $$1 == "ct" && $$2 == "write" && $$5 == key { $$3 = pop + 8 } { print }' \
	  $(CUT_THROUGH_BAD)/sim.log > $(CUT_THROUGH_BAD)/late.log
	! cmp -s $(CUT_THROUGH_BAD)/sim.log $(CUT_THROUGH_BAD)/late.log
	$(call cut_through_must_fail,$(CUT_THROUGH_BAD)/late.log,ringlet0/unwrapped/quiet probe [0-9a-f]*: 9 cycles)
	grep -v ' ringlet1/wrapped/add ' $(CUT_THROUGH_BAD)/sim.log > $(CUT_THROUGH_BAD)/missing.log
	! cmp -s $(CUT_THROUGH_BAD)/sim.log $(CUT_THROUGH_BAD)/missing.log
	$(call cut_through_must_fail,$(CUT_THROUGH_BAD)/missing.log,ringlet1/wrapped/add: missing)
	awk '$$1 == "ringlet0/unwrapped/stq_end" && $$3 == 1 { print "ct probe " $$2 " " }' \
	  $(CUT_THROUGH_BAD)/sim.log.report > $(CUT_THROUGH_BAD)/unreached.keys
	test -s $(CUT_THROUGH_BAD)/unreached.keys
	grep -v -F -f $(CUT_THROUGH_BAD)/unreached.keys $(CUT_THROUGH_BAD)/sim.log > $(CUT_THROUGH_BAD)/unreached.log
	$(call cut_through_must_fail,$(CUT_THROUGH_BAD)/unreached.log,ringlet0/unwrapped/stq_end: missing. no probe 1 cycles after)
	sed '0,/^ct end \([0-9]*\) \([a-z]*\) txf$$/s//ct end \1 \2 tx/' $(CUT_THROUGH_BAD)/sim.log > $(CUT_THROUGH_BAD)/garbled.log
	! cmp -s $(CUT_THROUGH_BAD)/sim.log $(CUT_THROUGH_BAD)/garbled.log
	$(call cut_through_must_fail,$(CUT_THROUGH_BAD)/garbled.log,cannot parse: ct end [0-9]* [a-z]* tx$$)
	mkdir -p $(CUT_THROUGH_BAD)/renamed
	sed 's/\<u_span_west\>/u_span_w/' rtl/polydeuces.sv > $(CUT_THROUGH_BAD)/renamed/polydeuces.sv
	! cmp -s rtl/polydeuces.sv $(CUT_THROUGH_BAD)/renamed/polydeuces.sv
	printf '%s\n' $(CUT_THROUGH_BENCH) $(patsubst rtl/polydeuces.sv,$(CUT_THROUGH_BAD)/renamed/polydeuces.sv,$(RTL_FILES)) \
	  > $(CUT_THROUGH_BAD)/renamed/files.f
	$(CHECKS_SIM) -f $(CUT_THROUGH_BAD)/renamed/files.f --top cut_through_tb > $(CUT_THROUGH_BAD)/renamed/sim.log 2>&1; \
	  status=$$?; grep -m 1 'u_span_west is not declared' $(CUT_THROUGH_BAD)/renamed/sim.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'u_span_west is not declared' $(CUT_THROUGH_BAD)/renamed/sim.log; then \
	    echo "cut_through_tb ran without the west partition's probes"; exit 1; fi
	@echo "cut_through.py failed on every bad log and the bench on the missing probes, as they must"
