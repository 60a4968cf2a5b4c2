# layout checks for metal-only changes: the spare map of each level and the base-layer GDS comparison
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3) -B
ECO_THREADS ?= 4
ECO_BAD := build/checks/eco
ECO_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

SPARE_LIMIT ?= 200
SPARE_PNG_DIR ?= runs
SPARE_DEF_rpr_span ?= build/rpr_span/6_finish.def
SPARE_DEF_polydeuces ?= build/polydeuces/7_finish.def
SPARE_LEFS_rpr_span := $(addprefix $(ECO_LEF_DIR)/,sg13g2_tech.lef sg13g2_stdcell.lef \
  RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
SPARE_LEFS_polydeuces := $(SPARE_LEFS_rpr_span) $(addprefix $(ECO_LEF_DIR)/,sg13g2_io.lef bondpad_70x70.lef) \
  build/rpr_span/rpr_span.lef
spare_lef_options = $(addprefix --lef ,$(SPARE_LEFS_$(1)))
SPARE_MAP := $(ECO_PYTHON) checks/spare_map.py
SPARE_BAD := $(ECO_PYTHON) checks/spare_map_bad.py

GDS_A ?=
GDS_B ?=
TOP ?= polydeuces
GDS_COMPARE := $(ECO_PYTHON) checks/gds_base_compare.py --threads $(ECO_THREADS)
GDS_BAD := $(ECO_PYTHON) checks/gds_base_bad.py
GDS_SELFTEST_GDS ?= build/rpr_span/6_finish.gds
comma := ,

.PHONY: spare-map-rpr_span spare-map-polydeuces spare-map-selftest gds-base-compare gds-base-compare-selftest

# The layouts are taken as they stand and are never prerequisites, so that no stale layout is rebuilt here.
define eco_need
	for file in $(1); do test -s $$file || { echo "no $$file"; exit 1; }; done
endef

# Runs a command that must fail, with the line that must explain why. Arguments: log, command, line.
define eco_must_fail
	$(2) > $(1) 2>&1; status=$$?; cat $(1); \
	  if [ $$status -eq 0 ] || ! grep -q '$(3)' $(1); then echo "did not fail as it must: $(2)"; exit 1; fi
endef

# Runs a command that must pass, with the lines that must be in its output. Arguments: log, command, lines.
define eco_must_pass
	$(2) > $(1) 2>&1; status=$$?; cat $(1); \
	  if [ $$status -ne 0 ]; then echo "did not pass as it must: $(2)"; exit 1; fi; \
	  for line in $(3); do grep -q "$$line" $(1) || { echo "no '$$line' in $(1)"; exit 1; }; done
endef

spare-map-rpr_span spare-map-polydeuces: spare-map-%:
	$(call eco_need,$(SPARE_DEF_$*) $(SPARE_LEFS_$*))
	$(SPARE_MAP) $(SPARE_DEF_$*) $(call spare_lef_options,$*) --limit $(SPARE_LIMIT) \
	  --png $(SPARE_PNG_DIR)/$*_spares.png

# Spare map of one level on its routed layout. Arguments: level. The layout must pass, the same layout with
# every spare group of the south-west quadrant of its logic cells taken out must fail and name only cells
# of that quadrant, and the layout without spares must fail.
define spare_selftest
	$(call eco_need,$(SPARE_DEF_$(1)) $(SPARE_LEFS_$(1)))
	$(call eco_must_pass,$(ECO_BAD)/$(1)_full.log,$(SPARE_MAP) $(SPARE_DEF_$(1)) \
	  $(call spare_lef_options,$(1)) --png $(ECO_BAD)/$(1)_full.png,'SPARE MAP PASS $(1)')
	$(SPARE_BAD) hole --def $(SPARE_DEF_$(1)) $(call spare_lef_options,$(1)) --out $(ECO_BAD)/$(1)_hole.def
	$(call eco_must_fail,$(ECO_BAD)/$(1)_hole.log,$(SPARE_MAP) $(ECO_BAD)/$(1)_hole.def \
	  $(call spare_lef_options,$(1)) --png $(ECO_BAD)/$(1)_hole.png,SPARE MAP FAIL $(1): [0-9]* logic cells farther)
	$(SPARE_BAD) named-in-hole --def $(SPARE_DEF_$(1)) $(call spare_lef_options,$(1)) \
	  --log $(ECO_BAD)/$(1)_hole.log
	$(SPARE_BAD) strip --def $(SPARE_DEF_$(1)) $(call spare_lef_options,$(1)) --out $(ECO_BAD)/$(1)_none.def
	$(call eco_must_fail,$(ECO_BAD)/$(1)_none.log,$(SPARE_MAP) $(ECO_BAD)/$(1)_none.def \
	  $(call spare_lef_options,$(1)),SPARE MAP FAIL $(1): no spare groups)
	rm -f $(ECO_BAD)/$(1)_hole.def $(ECO_BAD)/$(1)_none.def
endef

spare-map-selftest:
	mkdir -p $(ECO_BAD)
	$(call spare_selftest,rpr_span)
	$(call spare_selftest,polydeuces)
	@echo "the spare map passed the routed layouts and failed on the emptied quadrant and without spares, as it must"

gds-base-compare:
	@test -n "$(GDS_A)" -a -n "$(GDS_B)" || { echo "gds-base-compare needs GDS_A and GDS_B"; exit 1; }
	$(call eco_need,$(GDS_A) $(GDS_B))
	$(GDS_COMPARE) $(GDS_A) $(GDS_B) --top $(TOP)

# A copy of the partition's GDS must pass, one with a logic cell moved by one site must fail on Activ,
# GatPoly and Cont at that cell, and one with an added Metal2 square must pass and show the square.
gds-base-compare-selftest:
	$(call eco_need,$(GDS_SELFTEST_GDS))
	mkdir -p $(ECO_BAD)
	cp $(GDS_SELFTEST_GDS) $(ECO_BAD)/same.gds
	$(GDS_BAD) move --gds $(GDS_SELFTEST_GDS) --top rpr_span --out $(ECO_BAD)/moved.gds
	$(GDS_BAD) metal2 --gds $(GDS_SELFTEST_GDS) --top rpr_span --out $(ECO_BAD)/metal2.gds
	$(call eco_must_pass,$(ECO_BAD)/same.log,$(GDS_COMPARE) $(GDS_SELFTEST_GDS) \
	  $(ECO_BAD)/same.gds --top rpr_span,'GDS BASE COMPARE PASS rpr_span')
	$(call eco_must_fail,$(ECO_BAD)/moved.log,$(GDS_COMPARE) $(GDS_SELFTEST_GDS) \
	  $(ECO_BAD)/moved.gds --top rpr_span,GDS BASE COMPARE FAIL rpr_span: Activ$(comma) GatPoly$(comma) Cont)
	$(GDS_BAD) places-in-box --log $(ECO_BAD)/moved.log --box $(ECO_BAD)/moved.gds.box Activ GatPoly Cont
	$(call eco_must_pass,$(ECO_BAD)/metal2.log,$(GDS_COMPARE) $(GDS_SELFTEST_GDS) \
	  $(ECO_BAD)/metal2.gds --top rpr_span,'GDS BASE COMPARE PASS rpr_span' '^Metal2 .*information only$$')
	$(GDS_BAD) places-in-box --log $(ECO_BAD)/metal2.log --box $(ECO_BAD)/metal2.gds.box Metal2
	rm -f $(ECO_BAD)/same.gds $(ECO_BAD)/moved.gds $(ECO_BAD)/metal2.gds
	@echo "the base-layer comparison passed the copy and the Metal2 change and failed on the moved cell, as it must"

# The top's revision cells: all sixteen placed, one tie of each bit driving its net, and the byte that they
# give equal to the RTL's. The negative test takes one cell out and asks for a byte one bit off.
REVISION_RTL := rtl/reg_file.sv
revision_nibble = $(shell sed -n "s/.*$(1)_REVISION = 4'h\([0-9a-fA-F]\);.*/\1/p" $(REVISION_RTL))
REVISION_VALUE = 0x$(call revision_nibble,BASE)$(call revision_nibble,METAL)
REVISION_DEF ?= build/polydeuces/7_finish.def

.PHONY: revision-cells revision-cells-selftest
revision-cells:
	$(call eco_need,$(REVISION_DEF))
	$(ECO_PYTHON) checks/revision_cells.py $(REVISION_DEF) --value $(REVISION_VALUE)

revision-cells-selftest:
	$(call eco_need,$(REVISION_DEF))
	mkdir -p $(ECO_BAD)
	grep -v '^ *- u_regs\.u_revision\.g_bit\\\[3\\\]\.u_high ' $(REVISION_DEF) > $(ECO_BAD)/revision_missing.def
	$(call eco_must_fail,$(ECO_BAD)/revision_missing.log,$(ECO_PYTHON) checks/revision_cells.py \
	  $(ECO_BAD)/revision_missing.def --value $(REVISION_VALUE),REVISION FAIL 1 revision cells missing: bit 3 high)
	$(call eco_must_fail,$(ECO_BAD)/revision_value.log,$(ECO_PYTHON) checks/revision_cells.py \
	  $(REVISION_DEF) --value $$(printf '0x%02x' $$(( $(REVISION_VALUE) ^ 1 ))),REVISION FAIL the layout gives)
	rm -f $(ECO_BAD)/revision_missing.def
	@echo "the revision check failed on a missing cell and on a wrong byte, as it must"
