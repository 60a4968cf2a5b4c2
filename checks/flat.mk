# Flat timing of the chip from the sign-off runs' final netlists and parasitics, every mode at the slow,
# typical and fast corners. Each session prints FLAT PASS or FLAT FAIL; any other end fails the target.
FLAT_TOP_DIR ?= build/signoff/polydeuces.full
FLAT_SPAN_DIR ?= build/signoff/rpr_span.full
FLAT_OUT := build/checks/flat
FLAT_MODES := func shift bist
FLAT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_RUN = $(PNR) -exit -threads 4 checks/flat_timing.tcl

.PHONY: flat-timing flat-timing-selftest

flat-timing:
	mkdir -p $(FLAT_OUT)
	status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  report=$(FLAT_OUT)/$${mode}_$${corner}; \
	  FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_SPAN_DIR=$(FLAT_SPAN_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_REPORT=$$report $(FLAT_RUN) > $$report.log 2>&1; \
	  grep -h -E '^FLAT ' $$report.log; \
	  grep -q '^FLAT PASS' $$report.log || status=1; \
	done; done; exit $$status

# The partition's slow parasitics with every capacitance twenty times larger must fail setup.
FLAT_BAD := build/checks/flat_bad
flat-timing-selftest:
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/span/parasitics
	ln -s $(CURDIR)/$(FLAT_SPAN_DIR)/layout $(FLAT_BAD)/span/layout
	awk '/^\*CAP/ {cap = 1} /^\*RES|^\*END/ {cap = 0} \
	  cap && NF >= 3 && $$1 ~ /^[0-9]+$$/ {$$NF = $$NF * 20} {print}' \
	  $(FLAT_SPAN_DIR)/parasitics/slow_1p08V_125C.spef > $(FLAT_BAD)/span/parasitics/slow_1p08V_125C.spef
	! cmp -s $(FLAT_SPAN_DIR)/parasitics/slow_1p08V_125C.spef $(FLAT_BAD)/span/parasitics/slow_1p08V_125C.spef
	FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_SPAN_DIR=$(FLAT_BAD)/span FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C \
	  FLAT_REPORT=$(FLAT_BAD)/func_slow $(FLAT_RUN) > $(FLAT_BAD)/func_slow.log 2>&1; \
	  grep -h -E '^FLAT ' $(FLAT_BAD)/func_slow.log
	grep -q '^FLAT FAIL func slow_1p08V_125C: negative slack' $(FLAT_BAD)/func_slow.log
	echo "flat timing failed on the heavier parasitics, as it must"
