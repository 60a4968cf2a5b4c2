# Tester files from the simulations of the routed chip: the chain flush pattern and the BIST register
# sequence, each converted from a dump of its bench. Needs the run_bench and need_files macros of
# tools/checks.mk, so it is included after it.
TESTER_DIR := build/tester
TESTER_PYTHON ?= python3 -B
TESTER_NETLISTS := build/polydeuces/final.v build/rpr_span/final.v
TESTER_SPAN_DEF := build/rpr_span/6_finish.def
TESTER_TOP_DEF := build/polydeuces/7_finish.def
TESTER_CHAIN_SCRIPT ?= checks/scan_chains.tcl
TESTER_CHAINS := $(TESTER_DIR)/polydeuces.chains
TESTER_SCAN_CONVERT = $(TESTER_PYTHON) checks/tester_scan_flush.py --log $(TESTER_DIR)/scan/sim.log \
  --chains $(TESTER_CHAINS) --netlists $(TESTER_NETLISTS)
TESTER_BIST_CONVERT = $(TESTER_PYTHON) checks/tester_bist_sequence.py --log $(TESTER_DIR)/bist/sim.log \
  --netlists $(TESTER_NETLISTS)

.PHONY: tester-files tester-chains tester-scan tester-bist tester-files-selftest

tester-files: tester-scan tester-bist

# The chains of the final layouts are traced again, so that the pattern and its chain file come from one run.
tester-chains:
	$(call need_files,$(TESTER_SPAN_DEF) $(TESTER_TOP_DEF) build/rpr_span/rpr_span.lef)
	mkdir -p $(TESTER_DIR)
	CHAIN_LEVEL=rpr_span CHAIN_DEF=$(TESTER_SPAN_DEF) CHAIN_OUT=$(TESTER_DIR)/rpr_span.chains \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) $(TESTER_CHAIN_SCRIPT) \
	  > $(TESTER_DIR)/rpr_span_chains.log 2>&1 \
	  || { grep -h -E 'CHAIN FAIL|Error' $(TESTER_DIR)/rpr_span_chains.log; exit 1; }
	CHAIN_LEVEL=polydeuces CHAIN_DEF=$(TESTER_TOP_DEF) CHAIN_OUT=$(TESTER_CHAINS) \
	  CHAIN_PARTITION=$(TESTER_DIR)/rpr_span.chains \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) $(TESTER_CHAIN_SCRIPT) \
	  > $(TESTER_DIR)/polydeuces_chains.log 2>&1 \
	  || { grep -h -E 'CHAIN FAIL|Error' $(TESTER_DIR)/polydeuces_chains.log; exit 1; }
	grep -h 'CHAIN PASS' $(TESTER_DIR)/rpr_span_chains.log $(TESTER_DIR)/polydeuces_chains.log
	grep -h -E '^(chain|segment)' $(TESTER_CHAINS)

tester-scan: tester-chains
	$(call need_files,$(TESTER_NETLISTS))
	$(call run_bench,$(TESTER_DIR)/scan,scan_shift_polydeuces_tb,checks/scan_shift_driver.sv \
	  checks/scan_shift_polydeuces_tb.sv $(TESTER_NETLISTS),SCAN,+chains=$(TESTER_CHAINS) \
	  +dump=$(TESTER_DIR)/scan/flush.dump)
	$(TESTER_SCAN_CONVERT) --dump $(TESTER_DIR)/scan/flush.dump --out $(TESTER_DIR)/scan_flush.pat

tester-bist:
	$(call need_files,$(TESTER_NETLISTS))
	$(call run_bench,$(TESTER_DIR)/bist,bist_tb,checks/bist_tb.sv $(TESTER_NETLISTS),BIST,\
	  +dump=$(TESTER_DIR)/bist/bist.dump)
	$(TESTER_BIST_CONVERT) --dump $(TESTER_DIR)/bist/bist.dump --out $(TESTER_DIR)/bist_sequence.txt

# Runs a converter that must fail on a bad dump, with the line that must explain why. Arguments: log,
# command, line.
define tester_must_fail
	$(2) > $(1) 2>&1; status=$$?; cat $(1); \
	  if [ $$status -eq 0 ] || ! grep -q '$(3)' $(1); then echo "did not fail as it must: $(2)"; exit 1; fi
endef

# On copies of the dumps of tester-files: one scan output of chain 2 flipped where the bench compared it,
# a scan dump cut before its end line, and a BIST dump cut before its end line.
TESTER_BAD := $(TESTER_DIR)/bad
tester-files-selftest:
	$(call need_files,$(TESTER_DIR)/scan/flush.dump $(TESTER_DIR)/bist/bist.dump)
	mkdir -p $(TESTER_BAD)
	awk '$$1 == "cycle" && $$2 == 4000 { $$7 = substr($$7, 1, 2) ($$6 ~ /^..1/ ? "0" : "1") substr($$7, 4) } \
	  { print }' $(TESTER_DIR)/scan/flush.dump > $(TESTER_BAD)/flipped.dump
	! cmp -s $(TESTER_DIR)/scan/flush.dump $(TESTER_BAD)/flipped.dump
	$(call tester_must_fail,$(TESTER_BAD)/flipped.log,$(TESTER_SCAN_CONVERT) --dump $(TESTER_BAD)/flipped.dump \
	  --out $(TESTER_BAD)/flipped.pat,cycle 4000: chain 2 gave)
	grep -v '^end' $(TESTER_DIR)/scan/flush.dump > $(TESTER_BAD)/cut.dump
	$(call tester_must_fail,$(TESTER_BAD)/cut.log,$(TESTER_SCAN_CONVERT) --dump $(TESTER_BAD)/cut.dump \
	  --out $(TESTER_BAD)/cut.pat,ends before the bench)
	grep -v '^end' $(TESTER_DIR)/bist/bist.dump > $(TESTER_BAD)/cut_bist.dump
	$(call tester_must_fail,$(TESTER_BAD)/cut_bist.log,$(TESTER_BIST_CONVERT) --dump $(TESTER_BAD)/cut_bist.dump \
	  --out $(TESTER_BAD)/cut_bist.txt,ends before the bench)
	@echo "tester file converters failed on every bad dump, as they must"
