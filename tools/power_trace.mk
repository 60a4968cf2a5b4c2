# Load counts of every register group and SRAM access counts in the workload run that sign-off's power
# figures come from (+test=workload +period_ns=8.51, seed 1), from a probe module that is bound into the
# bench and writes its counts when the run ends. The bench itself is not changed.
#
# Poppy's $urandom gives another frame sequence than Verilator's, so its workload run ends at 735.6 us with
# other frames, where sign-off's ends at 749.6 us with 300 frames. power-trace therefore runs the bench in
# Verilator 5.046, as sign-off does, and repeats sign-off's run. power-trace-poppy runs the same probe in
# Poppy's Verilator form, as a comparison.
POWER_DIR := build/power
POWER_PYTHON ?= python3
POWER_THREADS ?= 4
POWER_SEED ?= 1
POWER_RUN_ARGS := +test=workload +period_ns=8.51
POWER_BENCH := tb/tb_frame_pkg.sv tb/tb_line_source.sv tb/tb_line_monitor.sv tb/tb_spi_master.sv tb/tb_polydeuces.sv
POWER_MODELS := checks/power_cell_models.sv tb/tb_sram_model.sv \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POWER_SOURCES = $(POWER_MODELS) $(RTL_FILES) $(POWER_BENCH) $(POWER_DIR)/power_probe.sv
POWER_VERILATOR_OPTIONS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --binary --top-module tb -o bench \
  --x-initial unique --x-assign unique -Itb -DCHIP_ID_HEX=$(CHIP_ID_HEX)

.PHONY: power-trace power-trace-poppy

$(POWER_DIR)/registers.json: $(RTL_FILES) design.json checks/power_registers.py
	mkdir -p $(POWER_DIR)/yosys
	$(POWER_PYTHON) checks/power_registers.py --design design.json --work $(POWER_DIR)/yosys --out $@

$(POWER_DIR)/power_probe.sv: $(POWER_DIR)/registers.json checks/power_probe.py
	$(POWER_PYTHON) checks/power_probe.py --registers $< --out $@

# Runs a built bench. Arguments: folder. Only a passing bench with its end line in the counts is kept.
define power_run
	rm -f $(1)/counts.txt
	$(1)/obj/bench +verilator+seed+$(POWER_SEED) $(POWER_RUN_ARGS) +power_counts=$(1)/counts.txt \
	  > $(1)/run.log 2>&1; status=$$?; grep -E 'matched|BENCH|finish' $(1)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(1)/run.log || ! grep -q '^end ' $(1)/counts.txt; then \
	    echo "workload run in $(1) failed, exit $$status"; exit 1; fi
endef

power-trace: $(POWER_DIR)/power_probe.sv $(POWER_MODELS) $(POWER_BENCH)
	rm -rf $(POWER_DIR)/verilator/obj && mkdir -p $(POWER_DIR)/verilator
	verilator $(POWER_VERILATOR_OPTIONS) -j $(POWER_THREADS) --Mdir $(POWER_DIR)/verilator/obj $(POWER_SOURCES) \
	  > $(POWER_DIR)/verilator/build.log 2>&1 || { grep -m 20 '%Error' $(POWER_DIR)/verilator/build.log; exit 1; }
	$(call power_run,$(POWER_DIR)/verilator)
	cp $(POWER_DIR)/verilator/counts.txt $(POWER_DIR)/counts.txt

power-trace-poppy: $(POWER_DIR)/power_probe.sv $(POWER_MODELS) $(POWER_BENCH)
	rm -rf $(POWER_DIR)/poppy/obj && mkdir -p $(POWER_DIR)/poppy
	$(POPPY) verilate --poppy-as-verilator $(POWER_VERILATOR_OPTIONS) --build-jobs $(POWER_THREADS) \
	  --Mdir $(POWER_DIR)/poppy/obj $(POWER_SOURCES) > $(POWER_DIR)/poppy/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(POWER_DIR)/poppy/build.log; exit 1; }
	$(call power_run,$(POWER_DIR)/poppy)
