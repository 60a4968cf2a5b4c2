# bond list by lead, from the floorplan's pad order and the final layout
BOND_PYTHON ?= python3 -B
BOND_LAYOUT ?= build/polydeuces/7_finish.def
BOND_LIST := doc/bond_list.rst
BOND_BAD := build/tester/bond
BOND := $(BOND_PYTHON) flow/bond_list.py

.PHONY: bond-list bond-list-check bond-list-selftest

bond-list:
	$(BOND) generate --layout $(BOND_LAYOUT) --out $(BOND_LIST)

bond-list-check:
	$(BOND) check --layout $(BOND_LAYOUT) --list $(BOND_LIST)

# Runs a command that must fail, with the line that must explain why. Arguments: log, command, line.
define bond_must_fail
	$(2) > $(1) 2>&1; status=$$?; cat $(1); \
	  if [ $$status -eq 0 ] || ! grep -q '$(3)' $(1); then echo "did not fail as it must: $(2)"; exit 1; fi
endef

# Two neighbours on the south edge exchanged, a north pad exchanged with a south pad, and a floorplan
# with test_mode and add_data_2 exchanged in its pad order.
bond-list-selftest:
	mkdir -p $(BOND_BAD)
	$(BOND) swap --layout $(BOND_LAYOUT) --out $(BOND_BAD)/neighbours.def u_pad_add_data_0 u_pad_add_data_1
	$(call bond_must_fail,$(BOND_BAD)/neighbours.log,$(BOND) check --layout $(BOND_BAD)/neighbours.def \
	  --list $(BOND_LIST),order: the south edge has u_pad_add_data_1 where the list has u_pad_add_data_0)
	$(BOND) swap --layout $(BOND_LAYOUT) --out $(BOND_BAD)/edges.def u_pad_test_mode u_pad_add_data_2
	$(call bond_must_fail,$(BOND_BAD)/edges.log,$(BOND) check --layout $(BOND_BAD)/edges.def \
	  --list $(BOND_LIST),edge: u_pad_test_mode is on the south edge)
	sed -E 's/\<test_mode\>/@/; s/\<add_data_2\>/test_mode/; s/@/add_data_2/' flow/polydeuces/settings.tcl \
	  > $(BOND_BAD)/settings.tcl
	! cmp -s flow/polydeuces/settings.tcl $(BOND_BAD)/settings.tcl
	$(call bond_must_fail,$(BOND_BAD)/settings.log,$(BOND) generate --settings $(BOND_BAD)/settings.tcl \
	  --layout $(BOND_LAYOUT) --out $(BOND_BAD)/bond_list.rst,test_mode is on the south edge.*on the north edge)
	rm -f $(BOND_BAD)/neighbours.def $(BOND_BAD)/edges.def
	@echo "bond list check and edge rules failed on every bad input, as they must"
