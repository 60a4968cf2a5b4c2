# Load duty of the register groups and SRAM rates of the workload run, against the routed netlists and
# the power tables of a sign-off run of both levels. The counts come from make power-trace.
POWER_DUTY_PYTHON ?= python3
POWER_DIR ?= build/power
POWER_SIGNOFF ?= build/signoff
POWER_DUTY_OUT ?= $(POWER_DIR)/tables
POWER_DUTY_RUN ?= workload run +test=workload +period_ns=8.51 seed 1 (make power-trace, $(POWER_DIR)/counts.txt) with the netlists and power tables of $(POWER_SIGNOFF)
POWER_DUTY_BAD := $(POWER_DIR)/duty_selftest

.PHONY: power-duty power-duty-selftest

define power_duty
	$(POWER_DUTY_PYTHON) checks/power_duty.py --registers $(1) --counts $(2) --top-signoff $(3)/polydeuces \
	  --span-signoff $(4)/rpr_span --run "$(POWER_DUTY_RUN)" --out $(5)
endef

power-duty: checks/power_duty.py
	for file in $(POWER_DIR)/registers.json $(POWER_DIR)/counts.txt; do \
	  test -s $$file || { echo "no $$file, run make power-trace first"; exit 1; }; done
	$(call power_duty,$(POWER_DIR)/registers.json,$(POWER_DIR)/counts.txt,$(POWER_SIGNOFF),$(POWER_SIGNOFF),$(POWER_DUTY_OUT))

# Runs the analysis on a bad input, which must fail with the line that explains why. Arguments: name,
# counts, top folder, partition folder, line.
define power_duty_must_fail
	$(call power_duty,$(POWER_DIR)/registers.json,$(2),$(3),$(4),$(POWER_DUTY_BAD)/$(1)) \
	  > $(POWER_DUTY_BAD)/$(1).log 2>&1; status=$$?; grep -h 'FAIL' $(POWER_DUTY_BAD)/$(1).log | head -3; \
	  if [ $$status -eq 0 ] || ! grep -q '$(5)' $(POWER_DUTY_BAD)/$(1).log; then \
	    echo "power_duty.py did not fail as it must on $(1)"; exit 1; fi
endef

# Bad copies of the inputs: the counts without one register group, the counts cut before their end line,
# the partition's netlist with one flop renamed to a register the RTL does not have, and the top's power
# table with a line cut short.
power-duty-selftest: checks/power_duty.py
	for file in $(POWER_DIR)/registers.json $(POWER_DIR)/counts.txt; do \
	  test -s $$file || { echo "no $$file, run make power-trace first"; exit 1; }; done
	rm -rf $(POWER_DUTY_BAD) && mkdir -p $(POWER_DUTY_BAD)/span/rpr_span/layout $(POWER_DUTY_BAD)/span/rpr_span/power \
	  $(POWER_DUTY_BAD)/top/polydeuces/layout $(POWER_DUTY_BAD)/top/polydeuces/power
	grep -v '^group u_span_west.u_rx.fcs_crc ' $(POWER_DIR)/counts.txt > $(POWER_DUTY_BAD)/missing.txt
	! cmp -s $(POWER_DIR)/counts.txt $(POWER_DUTY_BAD)/missing.txt
	$(call power_duty_must_fail,missing,$(POWER_DUTY_BAD)/missing.txt,$(POWER_SIGNOFF),$(POWER_SIGNOFF),no count for register group u_span_west.u_rx.fcs_crc)
	head -n 500 $(POWER_DIR)/counts.txt > $(POWER_DUTY_BAD)/cut.txt
	$(call power_duty_must_fail,cut,$(POWER_DUTY_BAD)/cut.txt,$(POWER_SIGNOFF),$(POWER_SIGNOFF),no end line)
	sed 's/u_rx\.fcs_crc\[7\]/u_rx.fcs_sum[7]/g' $(POWER_SIGNOFF)/rpr_span/layout/final.v > $(POWER_DUTY_BAD)/span/rpr_span/layout/final.v
	sed 's/u_rx\.fcs_crc\[7\]/u_rx.fcs_sum[7]/g' $(POWER_SIGNOFF)/rpr_span/power/instances.tsv > $(POWER_DUTY_BAD)/span/rpr_span/power/instances.tsv
	! cmp -s $(POWER_SIGNOFF)/rpr_span/layout/final.v $(POWER_DUTY_BAD)/span/rpr_span/layout/final.v
	$(call power_duty_must_fail,renamed,$(POWER_DIR)/counts.txt,$(POWER_SIGNOFF),$(POWER_DUTY_BAD)/span,u_rx.fcs_sum.7.*maps to no RTL group)
	cp $(POWER_SIGNOFF)/polydeuces/layout/final.v $(POWER_DUTY_BAD)/top/polydeuces/layout/final.v
	awk -F '\t' 'NR == 1000 { print $$1 "\t" $$2; next } { print }' $(POWER_SIGNOFF)/polydeuces/power/instances.tsv \
	  > $(POWER_DUTY_BAD)/top/polydeuces/power/instances.tsv
	$(call power_duty_must_fail,garbled,$(POWER_DIR)/counts.txt,$(POWER_DUTY_BAD)/top,$(POWER_SIGNOFF),instances.tsv:1000: cannot parse)
	@echo "power_duty.py failed on every bad input, as it must"
