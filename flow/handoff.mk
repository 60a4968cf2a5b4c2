HANDOFF_DIR := build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS := rpr_span polydeuces
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# The final layouts, the partition's views and the flow's SRAM views are taken as they stand. They are never
# prerequisites, because their rules would rebuild a stale layout in the shared build folder.
HANDOFF_DB_rpr_span := build/rpr_span/6_finish.odb
HANDOFF_DB_polydeuces := build/polydeuces/7_finish.odb
HANDOFF_GDS_rpr_span := build/rpr_span/6_finish.gds
HANDOFF_GDS_polydeuces := build/polydeuces/7_finish.gds
HANDOFF_SPAN_VIEWS := build/rpr_span/rpr_span.lef $(foreach corner,$(HANDOFF_CORNERS),build/rpr_span/rpr_span_$(corner).lib)

# Sign-off extracts with the kit's OpenRCX rules and times the slow corner with 12% more capacitance than they
# give and the fast corner with 12% less. Each SPEF carries its share as its capacitance unit.
HANDOFF_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_SPEF_SCALES := slow_1p08V_125C:1.12 typ_1p20V_25C:1 fast_1p32V_m40C:0.88

.PHONY: handoff handoff-check handoff-selftest $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	$(handoff_checks)

handoff-check:
	$(handoff_checks)

# Runs a view writer in the router. Arguments: level, script, log, further variables.
define handoff_session
HANDOFF_LEVEL=$(1) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_CORNER=slow_1p08V_125C \
  FLOW_LIB_DIR=$(FLOW_LIB_DIR) $(4) \
  $(PNR) -exit -threads $(HANDOFF_THREADS) -log $(HANDOFF_LOGS)/$(1)/$(3).log flow/handoff/$(2).tcl > /dev/null 2>&1 \
  || { grep -h -E 'FLOW-FAIL|ERROR|Error' $(HANDOFF_LOGS)/$(1)/$(3).log | tail -5; exit 1; }
endef

# A copied view must not be older than what it was made from, which would leave it out of step with the
# views written here. Arguments: the files, the sources.
define handoff_newer
	for file in $(1); do for source in $(2); do \
	  test $$file -nt $$source || { echo "$$file is older than $$source"; exit 1; }; \
	done; done
endef

# GDS, both netlists, SPEF at each corner and SDC for each mode, alike at both levels
define handoff_common
	$(call need_files,$(HANDOFF_DB_$(1)) $(HANDOFF_GDS_$(1)) $(HANDOFF_SPAN_VIEWS) $(addprefix $(FLOW_LIB_DIR)/,$(SRAM_VIEWS)))
	$(call handoff_newer,$(HANDOFF_GDS_$(1)),$(HANDOFF_DB_$(1)))
	$(call handoff_newer,$(HANDOFF_SPAN_VIEWS),$(HANDOFF_DB_rpr_span))
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)/$(1)
	cp $(HANDOFF_GDS_$(1)) $(HANDOFF_DIR)/$(1)/$(1).gds
	$(call handoff_session,$(1),netlist,netlist)
	$(call handoff_session,$(1),parasitics,parasitics,HANDOFF_OUT=$(HANDOFF_LOGS)/$(1) HANDOFF_RULES=$(HANDOFF_RULES))
	for scale in $(HANDOFF_SPEF_SCALES); do \
	  spef=$(HANDOFF_DIR)/$(1)/$(1)_$${scale%:*}.spef; \
	  sed "1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $${scale#*:} PF/" $(HANDOFF_LOGS)/$(1)/$(1).spef > $$spef; \
	  grep -q "^\*C_UNIT $${scale#*:} PF$$" $$spef || { echo "no capacitance unit in $$spef"; exit 1; }; \
	done
	rm $(HANDOFF_LOGS)/$(1)/$(1).spef
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,$(1),constraints,constraints_$$mode,HANDOFF_MODE=$$mode HANDOFF_SDC=constraints/$(1).sdc \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_slow_1p08V_125C.spef); \
	done
endef

# The partition's abstract and timing views are those that the chip's layout and sign-off read.
handoff-rpr_span:
	$(call handoff_common,rpr_span)
	cp $(HANDOFF_SPAN_VIEWS) $(HANDOFF_DIR)/rpr_span/

# The chip's timing views are written one session a corner, in the functional mode with that corner's SPEF.
# Its SDC's driving cells are left out, because the model would count their delay into every arc.
handoff-polydeuces:
	$(call handoff_common,polydeuces)
	$(call handoff_newer,$(HANDOFF_GDS_polydeuces),$(HANDOFF_GDS_rpr_span))
	$(call handoff_session,polydeuces,abstract,abstract)
	grep -v '^set_driving_cell ' $(HANDOFF_DIR)/polydeuces/polydeuces_func.sdc > $(HANDOFF_LOGS)/polydeuces/timing_model.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,polydeuces,timing_model,timing_model_$$corner,HANDOFF_CORNER=$$corner \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/polydeuces/polydeuces_$$corner.spef HANDOFF_SDC=$(HANDOFF_LOGS)/polydeuces/timing_model.sdc); \
	  test -s $(HANDOFF_DIR)/polydeuces/polydeuces_$$corner.lib || exit 1; \
	done

# Each view is read back as its user reads it: the abstract by the router on the technology LEF alone, each
# Liberty file by the timer alone, the netlist by the timer with each mode's SDC and then with the SPEF of
# every corner, and the netlist with supply pins by the router. The timer only warns of an object that
# matches nothing, so a read passes only with its PASS line and no warning or error in its log. Warnings
# that name a kit file are the kit's own (its pad LEF has no END LIBRARY).
HANDOFF_TIMER = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_ROUTER = $(PNR) -exit -threads $(HANDOFF_THREADS)
HANDOFF_TECH_LEF := $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef
HANDOFF_CHECK_LIBS_rpr_span := $(addprefix $(HANDOFF_PLATFORM)/lib/,sg13g2_stdcell_slow_1p08V_125C.lib \
  RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib)
HANDOFF_CHECK_LIBS_polydeuces := $(HANDOFF_CHECK_LIBS_rpr_span) \
  $(HANDOFF_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(HANDOFF_DIR)/rpr_span/rpr_span_slow_1p08V_125C.lib
HANDOFF_CHECK_LEFS_rpr_span := $(HANDOFF_TECH_LEF) $(addprefix $(HANDOFF_PLATFORM)/lef/,sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
HANDOFF_CHECK_LEFS_polydeuces := $(HANDOFF_CHECK_LEFS_rpr_span) $(HANDOFF_PLATFORM)/lef/sg13g2_io.lef $(HANDOFF_DIR)/rpr_span/rpr_span.lef
HANDOFF_PORT_NETS_rpr_span := 0
HANDOFF_PORT_NETS_polydeuces := 1

# true for a log with its PASS line and no warning or error but the kit's
define handoff_passed
{ grep -q '^HANDOFF PASS' $(1) && ! grep -E '^(Warning|Error)|^\[(WARNING|ERROR)' $(1) \
  | grep -q -v -F -e '$(HANDOFF_PLATFORM)/' -e '$(PDK_ROOT)/'; }
endef

# Runs one read. Arguments: log, variables, tool, script.
define handoff_read
$(2) $(3) flow/handoff/$(4).tcl > $(1) 2>&1; grep -h '^HANDOFF' $(1); \
  $(call handoff_passed,$(1)) || { grep -E '^(Warning|Error)|^\[(WARNING|ERROR)' $(1) | head -5; echo "read-back failed, see $(1)"; exit 1; }
endef

# Runs a read that must refuse a bad view. Arguments: log, variables, tool, script, the reason to be given.
define handoff_bad_read
$(2) $(3) flow/handoff/$(4).tcl > $(1) 2>&1; \
  if $(call handoff_passed,$(1)) || ! grep -q -e '$(5)' $(1); then echo "the read-back did not refuse $(1)"; exit 1; fi; \
  echo "refused, as it must be: $$(grep -m 1 -e '$(5)' $(1))"
endef

define handoff_check_level
	$(call need_files,$(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _pg.v))
	$(call handoff_read,$(HANDOFF_LOGS)/check/$(1)_lef.log,CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) \
	  CHECK_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef CHECK_TOP=$(1),$(HANDOFF_ROUTER),check_lef)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_read,$(HANDOFF_LOGS)/check/$(1)_$$corner.lib.log,CHECK_LIBERTY=$(HANDOFF_DIR)/$(1)/$(1)_$$corner.lib \
	    CHECK_TOP=$(1),$(HANDOFF_TIMER),check_liberty); \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_read,$(HANDOFF_LOGS)/check/$(1)_$$mode.sdc.log,CHECK_LIBERTY="$(HANDOFF_CHECK_LIBS_$(1))" \
	    CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v CHECK_TOP=$(1) CHECK_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc \
	    CHECK_SPEF= CHECK_PORT_NETS=0,$(HANDOFF_TIMER),check_timing); \
	done
	$(call handoff_read,$(HANDOFF_LOGS)/check/$(1)_spef.log,CHECK_LIBERTY="$(HANDOFF_CHECK_LIBS_$(1))" \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v CHECK_TOP=$(1) CHECK_SDC= \
	  CHECK_SPEF="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)" \
	  CHECK_PORT_NETS=$(HANDOFF_PORT_NETS_$(1)),$(HANDOFF_TIMER),check_timing)
	$(call handoff_read,$(HANDOFF_LOGS)/check/$(1)_pg.log,CHECK_LIBERTY="$(HANDOFF_CHECK_LIBS_$(1))" \
	  CHECK_LEF="$(HANDOFF_CHECK_LEFS_$(1))" CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1)_pg.v CHECK_TOP=$(1),$(HANDOFF_ROUTER),check_supplies)
endef

define handoff_checks
	rm -rf $(HANDOFF_LOGS)/check
	mkdir -p $(HANDOFF_LOGS)/check
	$(call handoff_check_level,rpr_span)
	$(call handoff_check_level,polydeuces)
endef

# The reads must refuse broken copies of the views: a port renamed in the chip's functional SDC, a cell of the
# partition's netlist on a master that no library has, a cell's VDD pin left open in its netlist with supply
# pins, a port net renamed in its SPEF, its abstract cut short and its slow Liberty cell renamed.
HANDOFF_BAD := $(HANDOFF_DIR)/selftest
handoff-selftest:
	$(call need_files,$(HANDOFF_DIR)/polydeuces/polydeuces.v $(HANDOFF_DIR)/polydeuces/polydeuces_func.sdc \
	  $(addprefix $(HANDOFF_DIR)/rpr_span/rpr_span,.v _pg.v _func.sdc _slow_1p08V_125C.spef .lef _slow_1p08V_125C.lib))
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	sed 's/get_ports {add_ready}/get_ports {add_readiness}/' $(HANDOFF_DIR)/polydeuces/polydeuces_func.sdc > $(HANDOFF_BAD)/polydeuces_func.sdc
	sed '0,/^ sg13g2_inv_1 /s// sg13g2_inv_0 /' $(HANDOFF_DIR)/rpr_span/rpr_span.v > $(HANDOFF_BAD)/rpr_span.v
	sed '0,/^    \.VDD(VDD),$$/{//d}' $(HANDOFF_DIR)/rpr_span/rpr_span_pg.v > $(HANDOFF_BAD)/rpr_span_pg.v
	sed '0,/^\*[0-9]* rst_n$$/s/ rst_n$$/ rst_m/' $(HANDOFF_DIR)/rpr_span/rpr_span_slow_1p08V_125C.spef > $(HANDOFF_BAD)/rpr_span.spef
	head -n $$(($$(wc -l < $(HANDOFF_DIR)/rpr_span/rpr_span.lef) / 2)) $(HANDOFF_DIR)/rpr_span/rpr_span.lef > $(HANDOFF_BAD)/rpr_span.lef
	sed 's/^\(\s*cell *( *"\?\)rpr_span\("\? *)\)/\1rpr_span_renamed\2/' $(HANDOFF_DIR)/rpr_span/rpr_span_slow_1p08V_125C.lib \
	  > $(HANDOFF_BAD)/rpr_span.lib
	! cmp -s $(HANDOFF_DIR)/polydeuces/polydeuces_func.sdc $(HANDOFF_BAD)/polydeuces_func.sdc
	! cmp -s $(HANDOFF_DIR)/rpr_span/rpr_span.v $(HANDOFF_BAD)/rpr_span.v
	! cmp -s $(HANDOFF_DIR)/rpr_span/rpr_span_pg.v $(HANDOFF_BAD)/rpr_span_pg.v
	! cmp -s $(HANDOFF_DIR)/rpr_span/rpr_span_slow_1p08V_125C.spef $(HANDOFF_BAD)/rpr_span.spef
	! cmp -s $(HANDOFF_DIR)/rpr_span/rpr_span_slow_1p08V_125C.lib $(HANDOFF_BAD)/rpr_span.lib
	$(call handoff_bad_read,$(HANDOFF_BAD)/sdc.log,CHECK_LIBERTY="$(HANDOFF_CHECK_LIBS_polydeuces)" \
	  CHECK_NETLIST=$(HANDOFF_DIR)/polydeuces/polydeuces.v CHECK_TOP=polydeuces CHECK_SDC=$(HANDOFF_BAD)/polydeuces_func.sdc \
	  CHECK_SPEF= CHECK_PORT_NETS=0,$(HANDOFF_TIMER),check_timing,port .add_readiness. not found)
	$(call handoff_bad_read,$(HANDOFF_BAD)/netlist.log,CHECK_LIBERTY="$(HANDOFF_CHECK_LIBS_rpr_span)" \
	  CHECK_NETLIST=$(HANDOFF_BAD)/rpr_span.v CHECK_TOP=rpr_span CHECK_SDC=$(HANDOFF_DIR)/rpr_span/rpr_span_func.sdc \
	  CHECK_SPEF= CHECK_PORT_NETS=0,$(HANDOFF_TIMER),check_timing,module sg13g2_inv_0 not found)
	$(call handoff_bad_read,$(HANDOFF_BAD)/pg.log,CHECK_LIBERTY="$(HANDOFF_CHECK_LIBS_rpr_span)" \
	  CHECK_LEF="$(HANDOFF_CHECK_LEFS_rpr_span)" CHECK_NETLIST=$(HANDOFF_BAD)/rpr_span_pg.v \
	  CHECK_TOP=rpr_span,$(HANDOFF_ROUTER),check_supplies,unconnected supply pin .*/VDD)
	$(call handoff_bad_read,$(HANDOFF_BAD)/spef.log,CHECK_LIBERTY="$(HANDOFF_CHECK_LIBS_rpr_span)" \
	  CHECK_NETLIST=$(HANDOFF_DIR)/rpr_span/rpr_span.v CHECK_TOP=rpr_span CHECK_SDC= CHECK_SPEF=$(HANDOFF_BAD)/rpr_span.spef \
	  CHECK_PORT_NETS=0,$(HANDOFF_TIMER),check_timing,net rst_m not found)
	$(call handoff_bad_read,$(HANDOFF_BAD)/lef.log,CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) CHECK_LEF=$(HANDOFF_BAD)/rpr_span.lef \
	  CHECK_TOP=rpr_span,$(HANDOFF_ROUTER),check_lef,rpr_span.lef does not read)
	$(call handoff_bad_read,$(HANDOFF_BAD)/lib.log,CHECK_LIBERTY=$(HANDOFF_BAD)/rpr_span.lib \
	  CHECK_TOP=rpr_span,$(HANDOFF_TIMER),check_liberty,has no cell rpr_span)
