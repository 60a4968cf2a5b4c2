# The kit's extra rules (its maximal deck) on the top's final GDS. Sign-off leaves them out at the top, where
# a release run skips them above 10,000 cells. In one process they take many hours, so the deck is split by
# rule into part decks that run side by side on one core each. The parts are balanced by the rule and layer
# times of an earlier run of the top (EXTRA_DRC_COSTS, which that run's costs.txt can replace).
EXTRA_DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
EXTRA_DRC_OUT ?= build/checks/drc_extra
EXTRA_DRC_GDS ?= build/polydeuces/7_finish.gds
EXTRA_DRC_TOP ?= polydeuces
EXTRA_DRC_PARTS ?= 8
EXTRA_DRC_JOBS ?= 8
EXTRA_DRC_MEMORY ?= 22
EXTRA_DRC_PART_MEMORY ?= 4
EXTRA_DRC_COSTS ?= checks/drc_extra_costs.txt

# splits the deck and runs the parts (GDS, top cell, output folder)
define extra_drc
	python3 checks/drc_extra_split.py --deck $(EXTRA_DRC_DECK) --parts $(EXTRA_DRC_PARTS) \
	  --costs $(EXTRA_DRC_COSTS) --out $(3)/decks
	python3 checks/drc_extra_run.py --deck $(EXTRA_DRC_DECK) --parts $(3)/decks --gds $(1) --top $(2) \
	  --jobs $(EXTRA_DRC_JOBS) --memory $(EXTRA_DRC_MEMORY) --part-memory $(EXTRA_DRC_PART_MEMORY) --out $(3)
endef

.PHONY: drc-extra drc-extra-selftest

drc-extra: $(EXTRA_DRC_GDS)
	$(call extra_drc,$(EXTRA_DRC_GDS),$(EXTRA_DRC_TOP),$(EXTRA_DRC_OUT)/$(EXTRA_DRC_TOP))
	python3 checks/drc_markers.py $(EXTRA_DRC_OUT)/$(EXTRA_DRC_TOP)/part*/report.lyrdb

# A Metal1 slit of 1 um, against the minimum of 2.8 um, must give a marker through the split deck. A part
# deck that lacks a layer, a missing part and a rule in two parts must each fail the run.
drc-extra-selftest:
	mkdir -p $(EXTRA_DRC_OUT)
	python3 checks/drc_extra_bad.py $(EXTRA_DRC_OUT)/bad.gds
	$(call extra_drc,$(EXTRA_DRC_OUT)/bad.gds,slit_too_narrow,$(EXTRA_DRC_OUT)/bad)
	! python3 checks/drc_markers.py $(EXTRA_DRC_OUT)/bad/part*/report.lyrdb
	grep -q '^Slt.a.M1 *1$$' <(python3 checks/drc_markers.py $(EXTRA_DRC_OUT)/bad/part*/report.lyrdb)
	echo "the split deck found the narrow slit, as it must"

	rm -rf $(EXTRA_DRC_OUT)/broken
	cp -r $(EXTRA_DRC_OUT)/bad/decks $(EXTRA_DRC_OUT)/broken
	sed -i '0,/^[A-Za-z_][A-Za-z0-9_]* = source\./{//d}' $(EXTRA_DRC_OUT)/broken/part1.drc
	! python3 checks/drc_extra_run.py --deck $(EXTRA_DRC_DECK) --parts $(EXTRA_DRC_OUT)/broken \
	  --gds $(EXTRA_DRC_OUT)/bad.gds --top slit_too_narrow --jobs $(EXTRA_DRC_JOBS) --memory $(EXTRA_DRC_MEMORY) \
	  --out $(EXTRA_DRC_OUT)/broken_run \
	  > $(EXTRA_DRC_OUT)/broken_run.log
	grep -q '^DRC EXTRA FAIL part1: exit code 1, end line missing' $(EXTRA_DRC_OUT)/broken_run.log
	echo "a part deck without a layer failed the run, as it must"

	cp $(EXTRA_DRC_OUT)/bad/decks/part2.drc $(EXTRA_DRC_OUT)/broken/part1.drc
	! python3 checks/drc_extra_run.py --deck $(EXTRA_DRC_DECK) --parts $(EXTRA_DRC_OUT)/broken \
	  --gds $(EXTRA_DRC_OUT)/bad.gds --top slit_too_narrow --jobs $(EXTRA_DRC_JOBS) --memory $(EXTRA_DRC_MEMORY) \
	  --out $(EXTRA_DRC_OUT)/broken_run \
	  > $(EXTRA_DRC_OUT)/broken_run.log
	grep -q '^DRC EXTRA FAIL listing: .* is in 2 parts' $(EXTRA_DRC_OUT)/broken_run.log
	grep -q '^DRC EXTRA FAIL listing: .* is in no part' $(EXTRA_DRC_OUT)/broken_run.log
	echo "a rule in no part and a rule in two parts failed the listing, as they must"

# The kit's wide-line space rule of TopMetal2 (TM2.bR) runs in sign-off as an own deck at both levels. Of
# the six line pairs of a small layout, the two that break it must give a marker each and the four that
# come near must not.
TM2_SPACE_OUT := build/checks/tm2_space
.PHONY: tm2-space-selftest

tm2-space-selftest: checks/tm2_wide_space.drc checks/tm2_space_bad.py
	rm -rf $(TM2_SPACE_OUT)
	mkdir -p $(TM2_SPACE_OUT)
	python3 checks/tm2_space_bad.py $(TM2_SPACE_OUT)/bad.gds
	klayout -b -r checks/tm2_wide_space.drc -rd input=$(CURDIR)/$(TM2_SPACE_OUT)/bad.gds -rd top_cell=tm2_space_bad \
	  -rd report=$(CURDIR)/$(TM2_SPACE_OUT)/bad.lyrdb > $(TM2_SPACE_OUT)/bad.log 2>&1 \
	  || { tail -5 $(TM2_SPACE_OUT)/bad.log; exit 1; }
	! python3 checks/drc_markers.py $(TM2_SPACE_OUT)/bad.lyrdb > $(TM2_SPACE_OUT)/bad.markers
	cat $(TM2_SPACE_OUT)/bad.markers
	grep -q '^TM2.bR *2$$' $(TM2_SPACE_OUT)/bad.markers
	grep -q 'polygon: (0,10;0,12;200,12;200,10)' $(TM2_SPACE_OUT)/bad.lyrdb
	grep -q 'polygon: (0,52;0,56.99;100,56.99;100,52)' $(TM2_SPACE_OUT)/bad.lyrdb
	echo "the wide-line space deck marked the two pairs that break the rule and no other, as it must"
