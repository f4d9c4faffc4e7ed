{
  "top": "stub_finder",
  "files": [
    "rtl/gourami_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/strip_input.sv",
    "rtl/cluster_finder.sv",
    "rtl/window_search.sv",
    "rtl/stub_encoder.sv",
    "rtl/hit_pipeline.sv",
    "rtl/partition_config.sv",
    "rtl/stub_finder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_i",
      "period_ns": 8.316,
      "target_ns": 8.316
    }
  ],
  "reset": {
    "port": "rst_ni",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gourami_sbr_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/crossing_timer.sv",
      "rtl/alignment_delay.sv",
      "rtl/control_decoder.sv",
      "rtl/config_registers.sv",
      "rtl/partition_band.sv",
      "rtl/link_tx.sv",
      "rtl/link_rx.sv",
      "rtl/edge_window.sv",
      "rtl/stub_merge.sv",
      "rtl/stub_sort.sv",
      "rtl/readout.sv",
      "rtl/gourami_sbr.sv",
      "tb/gourami_sbr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=chip_edges +then=link_pair_west,link_pair_east +face=link_pair_east",
      "+test=partition_edges",
      "+test=bc0 +then=link_legacy,bc0_captures",
      "+test=dense +then=bend_cuts",
      "+test=link +then=link_sides,link_writes",
      "+test=config +then=bend_writes",
      "+test=readout +then=readout_rows",
      "+test=resets +then=bend_resets,link_resets",
      "+test=random_start",
      "+test=resets +reset=mixed +then=bend_resets,link_resets",
      "+test=orbit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gourami_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stub_finder.cfg.tcl",
    "sdc": [
      "constraints/stub_finder.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
