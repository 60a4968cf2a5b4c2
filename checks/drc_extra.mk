# The kit's extra rules (its maximal deck) on the top's final GDS. Sign-off leaves them out at the top, where
# a release run skips them above 10,000 cells, so they run here on their own, single-process and for hours.
EXTRA_DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
EXTRA_DRC_OUT := build/checks/drc_extra
EXTRA_DRC_THREADS ?= 2

# Runs the deck. Arguments: GDS, top cell, report stem.
define extra_drc
	mkdir -p $(dir $(3))
	klayout -b -r $(EXTRA_DRC_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3)).lyrdb \
	  -rd log=$(abspath $(3)).klog -rd threads=$(EXTRA_DRC_THREADS) -rd run_mode=deep > $(3).log 2>&1 \
	  || { tail -5 $(3).log; echo "DRC EXTRA FAIL $(2): the deck did not finish"; exit 1; }
endef

.PHONY: drc-extra drc-extra-selftest

drc-extra: build/polydeuces/7_finish.gds
	$(call extra_drc,build/polydeuces/7_finish.gds,polydeuces,$(EXTRA_DRC_OUT)/polydeuces)
	python3 checks/drc_markers.py $(EXTRA_DRC_OUT)/polydeuces.lyrdb

# A Metal1 slit of 1 um, against the minimum of 2.8 um, must give a marker.
drc-extra-selftest:
	mkdir -p $(EXTRA_DRC_OUT)
	python3 checks/drc_extra_bad.py $(EXTRA_DRC_OUT)/bad.gds
	$(call extra_drc,$(EXTRA_DRC_OUT)/bad.gds,slit_too_narrow,$(EXTRA_DRC_OUT)/bad)
	! python3 checks/drc_markers.py $(EXTRA_DRC_OUT)/bad.lyrdb
	grep -q '^Slt.a.M1 *1$$' <(python3 checks/drc_markers.py $(EXTRA_DRC_OUT)/bad.lyrdb)
	echo "the extra rules found the narrow slit, as they must"
