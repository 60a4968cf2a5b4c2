# clock tree, routing and finish of the top, timed at the slow and fast corners from the clock tree on
TOP_FAST_VIEWS := $(FLOW_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib build/rpr_span/rpr_span.lef
TOP_SCENES := func_slow func_fast shift_slow shift_fast

build/polydeuces/1_floorplan.odb: flow/common/top_pads.tcl
build/polydeuces/3_place.odb: flow/common/top_regions.tcl
build/polydeuces/4_cts.odb: build/polydeuces/3_place.odb flow/polydeuces/cts.tcl flow/common/top_timing.tcl flow/common/top_regions.tcl $(TOP_FAST_VIEWS)
build/polydeuces/5_grt.odb: build/polydeuces/4_cts.odb flow/polydeuces/grt.tcl flow/common/top_antennas.tcl flow/common/top_regions.tcl
build/polydeuces/6_route.odb: build/polydeuces/5_grt.odb flow/polydeuces/route.tcl flow/common/top_regions.tcl
build/polydeuces/6_route.odb: flow/common/top_timing.tcl
build/polydeuces/6_eco.odb: build/polydeuces/6_route.odb flow/polydeuces/eco.tcl flow/common/top_timing.tcl flow/common/top_regions.tcl
build/polydeuces/7_finish.odb: build/polydeuces/6_eco.odb flow/polydeuces/finish.tcl flow/common/top_timing.tcl

.PHONY: polydeuces-cts polydeuces-grt polydeuces-route polydeuces-eco polydeuces-finish
polydeuces-cts: build/polydeuces/4_cts.clocks.rpt
polydeuces-grt: build/polydeuces/5_grt.odb
polydeuces-route: build/polydeuces/6_route.odb
polydeuces-eco: build/polydeuces/6_eco.odb
polydeuces-finish: build/polydeuces/7_finish.clocks.rpt

# Clock arrival at the registers of both levels, one session a scene. The timer's own skew counts the
# partitions as single sinks.
build/polydeuces/%.clocks.rpt: build/polydeuces/%.odb flow/polydeuces/clocks.tcl flow/common/top_clock_skew.tcl
	rm -f $@
	for scene in $(TOP_SCENES); do \
	  cd $(CURDIR) && FLOW_OUT=$(@D) FLOW_LIB_DIR=$(FLOW_LIB_DIR) SDC=constraints/polydeuces.sdc FLOW_SCENE=$$scene CLOCK_STAGE=$* \
	    $(PNR) -exit -threads $(FLOW_THREADS) -log $(@D)/$*.clocks.$$scene.log flow/polydeuces/clocks.tcl > /dev/null 2>&1 \
	    || { grep -h -E 'FLOW-FAIL|ERROR|Error' $(@D)/$*.clocks.$$scene.log | tail -5; exit 1; }; \
	done
	head -1 $(@D)/$*.clocks.func_slow.rpt > $@.part
	for scene in $(TOP_SCENES); do tail -n +2 $(@D)/$*.clocks.$$scene.rpt >> $@.part; done
	mv $@.part $@

# layout picture of the routed top for its run record
runs/polydeuces_route.png: build/polydeuces/7_finish.odb flow/route_picture.tcl
	mkdir -p build/flow
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS_polydeuces)" PICTURE_DEF=build/polydeuces/7_finish.def \
	  PICTURE_PNG=$@ PICTURE_WIDTH=600 openroad -no_init -gui -exit flow/route_picture.tcl \
	  > build/flow/picture_polydeuces_route.log 2>&1
	test -s $@

# GDS of the chip: the kit's cells, pads, bond pads and SRAMs, the partition's own GDS, the seal ring round
# the die, then fill for the kit's density rules in the top cell. The fill step lists each density rule that
# is still missed, and sign-off's density deck fails it.
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_GDS_INPUTS := --lyt $(TOP_PLATFORM)/sg13g2.lyt --map $(TOP_PLATFORM)/sg13g2.map \
  $(addprefix --lef $(TOP_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef) \
  --lef build/rpr_span/rpr_span.lef \
  $(addprefix --gds $(TOP_PLATFORM)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds RM_IHPSG13_1P_512x64_c2_bm_bist.gds) \
  --gds build/rpr_span/6_finish.gds
TOP_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
build/polydeuces/7_finish.gds: build/polydeuces/7_finish.odb flow/common/stream_gds.py flow/common/top_fill.py build/rpr_span/6_finish.gds
	rm -f $@ $(@D)/7_finish_unsealed.gds $(@D)/7_finish_sealed.gds
	$(PYTHON_EXE) flow/common/stream_gds.py --def build/polydeuces/7_finish.def $(TOP_GDS_INPUTS) --out $(@D)/7_finish_unsealed.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(TOP_KLAYOUT) klayout -n sg13g2 -zz -r $(TOP_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=2986 -rd height=2986 -rd input=$(@D)/7_finish_unsealed.gds -rd output=$(@D)/7_finish_sealed.gds \
	  > $(@D)/7_finish.gds.log 2>&1
	test -s $(@D)/7_finish_sealed.gds
	$(PYTHON_EXE) flow/common/top_fill.py --gds $(@D)/7_finish_sealed.gds --block rpr_span --out $@ \
	  > $(@D)/7_finish.fill.log 2>&1 || { tail -20 $(@D)/7_finish.fill.log; rm -f $@; exit 1; }
	grep '^top_fill: miss' $(@D)/7_finish.fill.log || true

.PHONY: polydeuces-gds
polydeuces-gds: build/polydeuces/7_finish.gds
