include = "signoff/polydeuces.limits.toml"
design = "design.json"

# the bench's model of the kit macro adds a stuck bit that the bist run arms
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/tb_sram_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# the partition by its abstract, its GDS and the timing views of its routed database
[[macro]]
name = "rpr_span"
lef = "build/rpr_span/rpr_span.lef"
gds = "build/rpr_span/6_finish.gds"
lib = { slow = "build/rpr_span/rpr_span_slow_1p08V_125C.lib", typical = "build/rpr_span/rpr_span_typ_1p20V_25C.lib", fast = "build/rpr_span/rpr_span_fast_1p32V_m40C.lib" }

# The kit's extra rules are left out at the top, as a release run leaves them out above 10,000 cells: on the
# 3 mm die two of their decks ran for two hours without an end. The partition's own runs keep them.
# The kit's wide-line space rule of TopMetal2 runs as an own deck, since the kit's deck does not report it
# between two wide lines such as the core ring's rows.
[decks]
extra_rules = false
own = ["checks/tm2_wide_space.drc"]

# pad cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[files]
synth = "build/polydeuces/synth.v"
def = "build/polydeuces/7_finish.def"
gds = "build/polydeuces/7_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/polydeuces.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/polydeuces.sdc"]
vars = { sdc_mode = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/polydeuces.sdc"]
vars = { sdc_mode = "bist" }

# Scan shift runs on the tester at 25 MHz through core_clk, which the clock muxes select for every register,
# the spi_sck registers included. spi_sck stays declared at the functional SPI period for the SPI ports'
# constraints, and reaches no register. Every data port is a tester port then.
[[timing.clock]]
name = "spi_sck"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# the transmit clock outputs forward core_clk in shift, through the line clock mux
[[timing.clock]]
name = ["east_tx_clk", "west_tx_clk", "drop_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["east_rx_data*", "east_rx_ctl", "west_rx_data*", "west_rx_ctl", "add_data*", "add_ctl", "scan_en", "test_mode"]
modes = ["shift"]
input_pct = [10.0, 40.0]

[[timing.port]]
name = ["east_tx_data*", "east_tx_ctl", "west_tx_data*", "west_tx_ctl", "drop_data*", "drop_ctl", "add_ready"]
modes = ["shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_pct = [0.0, 40.0]

# scan chains come in with the placement, behind the RTL's test-mode muxes on add_data[3:0] and drop_data[3:0]
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "the scan chains are stitched after the floorplan"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["span_fail_east", "span_fail_west", "span_degrade_east", "span_degrade_west"]
reason = "the span status pins are asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_*.wr_gray", "u_fifo_*.rd_gray"]
reason = "Gray pointers of the clock-crossing FIFOs change one bit a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_add_admission.refused_toggle", "u_add_admission.dropped_toggle", "u_spi.req_toggle", "u_spi.ack_toggle"]
reason = "one-bit toggle handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_add_admission.released"]
reason = "the count of client frames released by the core, in Gray code, which changes one bit a step"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_*.storage*.word"]
reason = "a FIFO entry is read only once the synchronized write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_spi.held_wdata", "u_spi.held_addr", "u_spi.held_write", "u_regs.host_rdata"]
reason = "held stable while the request and acknowledge toggles cross"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.shift", "u_spi.held_wdata", "u_spi.held_addr", "u_spi.held_write", "u_spi.bit_count", "u_spi.req_toggle", "u_spi.miso_q", "u_spi.u_ack_sync.meta", "u_spi.u_ack_sync.q"]
reason = "the spi_sck logic has no reset synchronizer: it is held in reset while rst_n is low or spi_cs_n is high, and spi_cs_n must be high when rst_n is released"

# The RTL connects add_data[3:0] to the partitions' scan inputs, which only the shift mode reads: in func
# and bist scan_en is held at 0, so each partition's first scan flop takes its functional data, and in
# shift every register runs on core_clk.
[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["add_data"]
to = ["u_span_east.scan_in", "u_span_west.scan_in"]
reason = "scan data, read only in shift mode, where every register runs on core_clk"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n", "u_regs.soft_reset", "u_rst_*.synced", "u_fifo_*.u_wr_both.q", "u_fifo_*.u_rd_both.q"]
reason = "the chip reset and the soft resets enter each domain through its reset synchronizer"


# The output pads' Liberty limits (0.7 to 2.6 pF, 1.2 ns) lie below the board's 10 pF, while their tables
# reach 10 to 30 pF.
[[timing.macro_pin]]
name = ["u_pad_east_tx_data*/pad", "u_pad_east_tx_ctl/pad", "u_pad_east_tx_clk/pad", "u_pad_west_tx_data*/pad", "u_pad_west_tx_ctl/pad", "u_pad_west_tx_clk/pad", "u_pad_drop_data*/pad", "u_pad_drop_ctl/pad", "u_pad_drop_clk/pad", "u_pad_add_ready/pad", "u_pad_spi_miso/pad", "u_pad_irq_n/pad"]
reason = "a board load of 10 pF on each output pad, within the pad's timing tables"

# The add_ready register is clocked from a branch of its own off the add_clk root buffer, ahead of the
# tree's leaves, so that add_ready meets its output budget against add_clk at the client.
[[timing.offset]]
name = ["u_add_admission.add_ready$_DFF_PN0_"]
reason = "launches add_ready from its own clock branch, about 0.8 ns ahead of the add_clk leaves, for the output's pin timing"

# lockup latches where a scan chain changes clock tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (sg13g2_dllrq_1) between clock trees on the chains, transparent while the clock is low"
