# clock tree, routing and finish of the partition, timed at the slow and fast corners
SPAN_FAST_VIEWS := $(FLOW_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
SPAN_STAGE_TCL := tools/layout_hooks.tcl flow/rpr_span/setup.tcl flow/rpr_span/settings.tcl flow/rpr_span/reports.tcl

build/rpr_span/4_cts.odb: build/rpr_span/3_place.odb flow/rpr_span/cts.tcl $(SPAN_STAGE_TCL) $(SPAN_FAST_VIEWS)
build/rpr_span/5_route.odb: build/rpr_span/4_cts.odb flow/rpr_span/route.tcl
build/rpr_span/6_finish.odb: build/rpr_span/5_route.odb flow/rpr_span/finish.tcl

# GDS of the kit's cells and the SRAM, streamed from the final DEF
IHP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SPAN_GDS_INPUTS := --lyt $(IHP_PLATFORM)/sg13g2.lyt --map $(IHP_PLATFORM)/sg13g2.map \
  $(addprefix --lef $(IHP_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef) \
  $(addprefix --gds $(IHP_PLATFORM)/gds/,sg13g2_stdcell.gds RM_IHPSG13_1P_512x64_c2_bm_bist.gds)
build/rpr_span/6_finish.gds: build/rpr_span/6_finish.odb flow/common/stream_gds.py
	rm -f $@
	$(PYTHON_EXE) flow/common/stream_gds.py --def build/rpr_span/6_finish.def $(SPAN_GDS_INPUTS) --out $@

# the routed partition, signal wires shown
runs/rpr_span_route.png: build/rpr_span/6_finish.odb flow/route_picture.tcl
	mkdir -p build/flow
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS_rpr_span)" PICTURE_DEF=build/rpr_span/6_finish.def \
	  PICTURE_PNG=$@ PICTURE_WIDTH=450 openroad -no_init -gui -exit flow/route_picture.tcl \
	  > build/flow/picture_rpr_span_route.log 2>&1
	test -s $@

.PHONY: rpr_span-cts rpr_span-route rpr_span-finish rpr_span-gds
rpr_span-cts: build/rpr_span/4_cts.odb
rpr_span-route: build/rpr_span/5_route.odb
rpr_span-finish: build/rpr_span/6_finish.odb
rpr_span-gds: build/rpr_span/6_finish.gds
