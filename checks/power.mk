# power of the sign-off runs by kind, unit, clock, SRAM and pad
POWER_PYTHON ?= python3 -B
POWER_TOP ?= build/signoff/polydeuces
POWER_PARTITION ?= build/signoff/rpr_span
POWER_OUT ?= build/power
POWER_RUN ?=
POWER_UNITS := $(POWER_PYTHON) checks/power_units.py
POWER_BAD := $(POWER_OUT)/units_selftest

.PHONY: power-units power-units-selftest

power-units:
	$(POWER_UNITS) --top $(POWER_TOP) --partition $(POWER_PARTITION) --out $(POWER_OUT) \
	  $(if $(POWER_RUN),--run '$(POWER_RUN)')

# Runs the script on a partition folder that must fail, with the line that must explain why.
# Arguments: case, line.
define power_must_fail
	$(POWER_UNITS) --top $(POWER_TOP) --partition $(POWER_BAD)/$(1) --out $(POWER_BAD)/$(1)_out \
	  > $(POWER_BAD)/$(1).log 2>&1; status=$$?; cat $(POWER_BAD)/$(1).log; \
	  if [ $$status -eq 0 ] || ! grep -q '$(2)' $(POWER_BAD)/$(1).log; then \
	    echo "power-units did not fail as it must on the $(1) case"; exit 1; fi
endef

# A copy of the partition's folder made of links, with the named file replaced. Arguments: case.
define power_bad_folder
	rm -rf $(POWER_BAD)/$(1) && mkdir -p $(POWER_BAD)/$(1)/power
	ln -s $(abspath $(POWER_PARTITION))/layout $(abspath $(POWER_PARTITION))/activity $(POWER_BAD)/$(1)/
	ln -s $(abspath $(POWER_PARTITION))/report.json $(POWER_BAD)/$(1)/report.json
	for file in $(abspath $(POWER_PARTITION))/power/*; do ln -s $$file $(POWER_BAD)/$(1)/power/; done
endef

power-units-selftest:
	@for folder in $(POWER_TOP) $(POWER_PARTITION); do \
	  test -s $$folder/power/instances.tsv || { echo "no $$folder/power/instances.tsv"; exit 1; }; done
	mkdir -p $(POWER_BAD)
	$(call power_bad_folder,truncated)
	rm $(POWER_BAD)/truncated/power/instances.tsv
	head -n 5000 $(POWER_PARTITION)/power/instances.tsv | head -c -20 > $(POWER_BAD)/truncated/power/instances.tsv
	$(call power_must_fail,truncated,line without its end)
	$(call power_bad_folder,missing)
	rm $(POWER_BAD)/missing/activity
	$(call power_must_fail,missing,missing input file .*activity.tcl)
	$(call power_bad_folder,figure)
	rm $(POWER_BAD)/figure/report.json
	sed 's/"clock_power_mw": [0-9][0-9.e+-]*/"clock_power_mw": 4.5/' $(POWER_PARTITION)/report.json \
	  > $(POWER_BAD)/figure/report.json
	$(call power_must_fail,figure,partition clock: .* in report.json)
	@echo "power-units failed on a cut instance table, a missing activity file and a changed clock figure, as it must"
