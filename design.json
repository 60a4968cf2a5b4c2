{
  "top": "polydeuces",
  "files": [
    "rtl/rpr_crc_pkg.sv",
    "rtl/add_admission.sv",
    "rtl/add_queue.sv",
    "rtl/cdc_fifo.sv",
    "rtl/client_add.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/drop_queue.sv",
    "rtl/egress_select.sv",
    "rtl/line_rx.sv",
    "rtl/line_tx.sv",
    "rtl/mbist.sv",
    "rtl/polydeuces.sv",
    "rtl/primary_queue.sv",
    "rtl/protection.sv",
    "rtl/reg_file.sv",
    "rtl/revision_cells.sv",
    "rtl/reset_sync.sv",
    "rtl/rpr_span.sv",
    "rtl/rx_unit.sv",
    "rtl/secondary_queue.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/transit_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "line_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "east_rx_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "west_rx_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "add_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb",
    "files": [
      "tb/tb_frame_pkg.sv",
      "tb/tb_line_source.sv",
      "tb/tb_line_monitor.sv",
      "tb/tb_spi_master.sv",
      "tb/tb_polydeuces.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "defines": {
      "CHIP_ID_HEX": "52505250"
    },
    "seconds": 40,
    "plusargs": [
      "+test=traffic",
      "+test=lengths",
      "+test=errors",
      "+test=add",
      "+test=latency",
      "+test=wrap",
      "+test=flap",
      "+test=resets",
      "+test=bist +bist_faults",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "rpr_span"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
