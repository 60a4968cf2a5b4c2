# Metal-only changes on the routed levels. On its first run at a level the final database and GDS are kept
# as the base, and every run applies ECO_CHANGE_LEVEL to the base. The changed database, DEF, netlist and
# GDS are then written at the level's usual paths, so that sign-off and the checks read the changed layout,
# and the partition's abstract and timing views are made again for the top. Make is kept from remaking the
# routed databases from a changed netlist with -o.
ECO_FINAL_rpr_span := 6_finish
ECO_FINAL_polydeuces := 7_finish
ECO_KEEP := -o build/rpr_span/6_finish.odb -o build/polydeuces/7_finish.odb

.PHONY: eco-rpr_span eco-polydeuces eco-compare-rpr_span eco-compare-polydeuces
eco-rpr_span eco-polydeuces: eco-%:
	test -n "$(ECO_CHANGE_$*)" || { echo "ECO_CHANGE_$* names no change"; exit 1; }
	mkdir -p build/eco/$*
	test -s build/eco/$*/base.odb || cp build/$*/$(ECO_FINAL_$*).odb build/eco/$*/base.odb
	test -s build/eco/$*/base.gds || cp build/$*/$(ECO_FINAL_$*).gds build/eco/$*/base.gds
	cd $(CURDIR) && FLOW_OUT=build/eco/$* FLOW_LIB_DIR=$(FLOW_LIB_DIR) SDC=constraints/$*.sdc \
	  ECO_CHANGE=$(ECO_CHANGE_$*) ECO_NAME=$(ECO_FINAL_$*) \
	  $(PNR) -exit -threads $(FLOW_THREADS) -log build/eco/$*/eco.log flow/$*/metal_eco.tcl > /dev/null 2>&1 \
	  || { grep -h -E 'FLOW-FAIL|ERROR|Error' build/eco/$*/eco.log | tail -5; exit 1; }
	grep '^eco:' build/eco/$*/eco.log
	cp build/eco/$*/$(ECO_FINAL_$*).odb build/eco/$*/$(ECO_FINAL_$*).def build/eco/$*/final.v build/$*/
	rm -f build/$*/$(ECO_FINAL_$*).gds
	$(MAKE) $(ECO_KEEP) build/$*/$(ECO_FINAL_$*).gds
	if [ $* = rpr_span ]; then rm -f build/rpr_span/rpr_span.lef; $(MAKE) $(ECO_KEEP) build/rpr_span/rpr_span.lef; fi

# the changed GDS against the base, base layers only
eco-compare-rpr_span eco-compare-polydeuces: eco-compare-%:
	$(MAKE) gds-base-compare GDS_A=build/eco/$*/base.gds GDS_B=build/$*/$(ECO_FINAL_$*).gds TOP=$*
