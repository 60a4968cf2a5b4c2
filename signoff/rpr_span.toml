include = "signoff/rpr_span.limits.toml"
design = "designs/rpr_span.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/tb_sram_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# pad cells, for the top's bench in which the partition is tested
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[files]
synth = "build/rpr_span/synth.v"
def = "build/rpr_span/6_finish.def"
gds = "build/rpr_span/6_finish.gds"

# the kit's wide-line space rule of TopMetal2, which the kit's deck does not report between two wide lines
[decks]
own = ["checks/tm2_wide_space.drc"]

[[mode]]
name = "func"
sdc = ["constraints/rpr_span.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rpr_span.sdc"]
vars = { sdc_mode = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/rpr_span.sdc"]
vars = { sdc_mode = "bist" }

# scan flops and chains come in with the placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the floorplan"

# Port budgets of the partition, by share of the core period outside it. Outputs leave 75% to the top's wire
# and the other partition's input register, inputs arrive after 65%. The wrap input feeds the west egress
# choice ahead of its register, and the receive FIFO's status and rxf_ready form one path through rx_unit, so
# those take half the period. The resets come from synchronizers at the top.
[[timing.port]]
name = ["wrp_in_data*", "wrp_in_sof", "wrp_in_eof", "wrp_in_size*", "wrp_in_err", "wrp_in_valid", "rxf_data*", "rxf_sof", "rxf_eof", "rxf_size*", "rxf_err", "rxf_valid", "rxf_count*", "rxf_reset", "rst_n", "bist_rst_n"]
input_pct = [1.2, 50.0]

[[timing.port]]
name = "rxf_ready"
output_pct = [0.0, 35.0]

[[timing.port]]
name = "*"
input_pct = [1.2, 65.0]
output_pct = [0.0, 75.0]
driver = "sg13g2_buf_4"
load_ff = 50
