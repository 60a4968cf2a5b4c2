PNR ?= openroad
FLOW_THREADS ?= 4
FLOW_COMMON := $(addprefix flow/common/,checks.tcl macros.tcl scan.tcl spares.tcl trees.tcl)
PLACE_LEVELS := rpr_span polydeuces
FLOW_LIB_DIR := build/flow/lib
SRAM_VIEW := RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SRAM_VIEWS := $(addprefix RM_IHPSG13_1P_512x64_c2_bm_bist_,slow_1p08V_125C.lib typ_1p20V_25C.lib fast_1p32V_m55C.lib)

.PHONY: $(addsuffix -floorplan,$(PLACE_LEVELS)) $(addsuffix -place,$(PLACE_LEVELS)) check-targets

# The SRAM's view limits A_DOUT to 6.4e-14 pF, a slip of units that no wire meets, and repairs then put
# buffers ahead of the read registers. The flow reads a copy with the intended 0.064 pF.
$(FLOW_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

define layout_stages
build/$(1)/1_floorplan.odb: $(FLOW_LIB_DIR)/$(SRAM_VIEW) build/$(1)/synth.v constraints/$(1).sdc flow/$(1)/setup.tcl flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl $(FLOW_COMMON) $(2)
build/$(1)/2_pdn.odb: build/$(1)/1_floorplan.odb flow/$(1)/pdn.tcl
build/$(1)/3_place.odb: build/$(1)/2_pdn.odb flow/$(1)/place.tcl

$(1)-floorplan: build/$(1)/1_floorplan.odb
$(1)-place: build/$(1)/3_place.odb
endef
$(eval $(call layout_stages,rpr_span,))
$(eval $(call layout_stages,polydeuces,build/rpr_span/rpr_span.lef))

# clock tree, routing and finishing stages of each level
-include $(wildcard flow/*/stages.mk)

# Each stage reads the last one's database and writes its own, with a DEF for the open tools. A stage
# that fails leaves no database behind, so make runs it again.
build/%.odb:
	rm -f $@
	cd $(CURDIR) && FLOW_OUT=$(@D) FLOW_LIB_DIR=$(FLOW_LIB_DIR) NETLIST=$(@D)/synth.v SDC=constraints/$(notdir $(@D)).sdc \
	  $(PNR) -exit -threads $(FLOW_THREADS) -log $(basename $@).log \
	  flow/$(notdir $(@D))/$(word 2,$(subst _, ,$(notdir $(basename $@)))).tcl > /dev/null 2>&1 \
	  || { grep -h -E 'FLOW-FAIL|ERROR|Error' $(basename $@).log | tail -5; rm -f $@; exit 1; }

CHECK_LEVELS ?= rpr_span polydeuces
check-targets: $(foreach level,$(CHECK_LEVELS),build/$(level)/3_place.odb)
	mkdir -p build/flow
	status=0; for level in $(CHECK_LEVELS); do for stage in 1_floorplan 3_place; do \
	  CHECK_LEVEL=$$level CHECK_DEF=build/$$level/$$stage.def openroad -no_init -exit -threads $(FLOW_THREADS) \
	    flow/check_targets.tcl > build/flow/check_$${level}_$$stage.log 2>&1 || status=1; \
	  grep -h -E 'TARGET|Error' build/flow/check_$${level}_$$stage.log; \
	done; done; exit $$status

# abstract and timing views of the routed partition for the top, one session a corner
build/rpr_span/rpr_span.lef: build/rpr_span/6_finish.odb flow/rpr_span/abstract.tcl $(addprefix $(FLOW_LIB_DIR)/,$(SRAM_VIEWS))
	rm -f $@
	for corner in $(CORNERS); do \
	  cd $(CURDIR) && FLOW_OUT=$(@D) FLOW_LIB_DIR=$(FLOW_LIB_DIR) FLOW_CORNER=$$corner SDC=constraints/rpr_span.sdc \
	    $(PNR) -exit -threads $(FLOW_THREADS) -log build/rpr_span/4_abstract_$$corner.log flow/rpr_span/abstract.tcl > /dev/null 2>&1 \
	    || { grep -h -E 'FLOW-FAIL|ERROR|Error' build/rpr_span/4_abstract_$$corner.log | tail -5; rm -f $@; exit 1; }; \
	  test -s build/rpr_span/rpr_span_$$corner.lib || { rm -f $@; exit 1; }; \
	done

# layout pictures for the run records
PICTURE_LEFS_rpr_span := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
PICTURE_LEFS_polydeuces := $(PICTURE_LEFS_rpr_span) $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_io.lef bondpad_70x70.lef) build/rpr_span/rpr_span.lef
runs/%_place.png: build/%/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS_$*)" PICTURE_DEF=build/$*/3_place.def \
	  PICTURE_PNG=$@ PICTURE_WIDTH=450 openroad -no_init -gui -exit flow/picture.tcl > build/flow/picture_$*.log 2>&1
	test -s $@

# global route of a placement, for its congestion only
%-congestion: build/%/3_place.odb
	FLOW_LEVEL=$* FLOW_OUT=build/$* $(PNR) -exit -threads $(FLOW_THREADS) -log build/$*/3_place.route.log \
	  flow/congestion.tcl > /dev/null 2>&1 || { tail -5 build/$*/3_place.route.log; exit 1; }
	grep -E 'overflow|Total' build/$*/3_place.route.log | tail -12

# The target check must fail on a layout that breaks a target: a copy of the partition's placement with the
# second SRAM of a facing pair turned round.
.PHONY: check-targets-selftest
check-targets-selftest: build/rpr_span/3_place.odb
	mkdir -p build/flow/selftest
	sed -E 's/^(\s*- u_stq\.u_ram0\.u_macro \S+ \+ FIXED \( [0-9]+ [0-9]+ \)) FS ;/\1 N ;/' build/rpr_span/3_place.def \
	  > build/flow/selftest/turned_sram.def
	! cmp -s build/rpr_span/3_place.def build/flow/selftest/turned_sram.def
	if CHECK_LEVEL=rpr_span CHECK_DEF=build/flow/selftest/turned_sram.def openroad -no_init -exit -threads $(FLOW_THREADS) \
	    flow/check_targets.tcl > build/flow/selftest/turned_sram.log 2>&1; then \
	  echo "check_targets.tcl passed a layout with a turned SRAM"; exit 1; \
	fi
	grep 'TARGET FAIL rpr_span: u_stq.u_ram0.u_macro is R0, wanted MX' build/flow/selftest/turned_sram.log

# The flow part of CI. The partition is synthesized and placed, which stops on an unconstrained endpoint,
# an unmatched constraint, an illegal macro or an unconnected supply, then routed for its abstract and timing
# views, and the top is placed on them. Without the views the top's early run would leave the paths into and
# out of the partitions unjudged. The checks that follow all run, and the target fails if any of them failed.
.PHONY: ci-flow
ci-flow:
	$(MAKE) synth-rpr_span
	$(MAKE) rpr_span-place
	$(MAKE) build/rpr_span/rpr_span.lef
	$(MAKE) polydeuces-place
	status=0; \
	$(MAKE) equiv-rpr_span EQ_NETLIST=placed.v EQ_REMOVE_PORTS=scan_out || status=1; \
	signoff run signoff/rpr_span.toml -j $(FLOW_THREADS) --early build/rpr_span/3_place.def --out build/signoff/rpr_span.early || status=1; \
	signoff run signoff/polydeuces.toml -j $(FLOW_THREADS) --early build/polydeuces/3_place.def --out build/signoff/polydeuces.early || status=1; \
	$(MAKE) check-targets check-targets-selftest || status=1; \
	$(MAKE) fourstate-rtl fourstate-netlist fourstate-selftest || status=1; \
	$(MAKE) scan-sim-rpr_span scan-sim-polydeuces scan-sim-selftest-rpr_span scan-sim-selftest-polydeuces || status=1; \
	$(MAKE) equiv-restated equiv-restated-selftest || status=1; \
	exit $$status
