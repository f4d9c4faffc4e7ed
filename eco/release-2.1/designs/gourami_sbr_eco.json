{
  "top": "gourami_sbr",
  "files": [
    "build/gourami_sbr_link/src/rtl/gourami_pkg.sv",
    "build/gourami_sbr_link/src/rtl/clock_gate.sv",
    "build/gourami_sbr_link/src/rtl/sram_512x64.sv",
    "build/gourami_sbr_link/src/rtl/strip_input.sv",
    "build/gourami_sbr_link/src/rtl/cluster_finder.sv",
    "build/gourami_sbr_link/src/rtl/window_search.sv",
    "build/gourami_sbr_link/src/rtl/stub_encoder.sv",
    "build/gourami_sbr_link/src/rtl/hit_pipeline.sv",
    "build/gourami_sbr_link/src/rtl/partition_config.sv",
    "build/gourami_sbr_link/src/rtl/stub_finder.sv",
    "build/gourami_sbr_link/src/rtl/reset_sync.sv",
    "build/gourami_sbr_link/src/rtl/crossing_timer.sv",
    "build/gourami_sbr_link/src/rtl/alignment_delay.sv",
    "build/gourami_sbr_link/src/rtl/control_decoder.sv",
    "build/gourami_sbr_link/src/rtl/config_registers.sv",
    "build/gourami_sbr_link/src/rtl/partition_band.sv",
    "build/gourami_sbr_link/src/rtl/link_tx.sv",
    "build/gourami_sbr_link/src/rtl/link_rx.sv",
    "build/gourami_sbr_link/src/rtl/edge_window.sv",
    "build/gourami_sbr_link/src/rtl/stub_merge.sv",
    "build/gourami_sbr_link/src/rtl/stub_sort.sv",
    "build/gourami_sbr_link/src/rtl/readout.sv",
    "build/gourami_sbr_link/src/rtl/gourami_sbr.sv"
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
      "build/gourami_sbr_link/src/tb/gourami_sbr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/gourami_sbr_link/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/gourami_sbr_link/src/tests/cases/",
      "+test=chip_edges +then=link_pair_west,link_pair_east +face=link_pair_east +cases=build/gourami_sbr_link/src/tests/cases/",
      "+test=partition_edges +cases=build/gourami_sbr_link/src/tests/cases/",
      "+test=bc0 +then=link_legacy +cases=build/gourami_sbr_link/src/tests/cases/",
      "+test=dense +then=bend_cuts +cases=build/gourami_sbr_link/src/tests/cases/",
      "+test=link +then=link_sides,link_writes +cases=build/gourami_sbr_link/src/tests/cases/",
      "+test=config +then=bend_writes +cases=build/gourami_sbr_link/src/tests/cases/",
      "+test=readout +cases=build/gourami_sbr_link/src/tests/cases/",
      "+test=resets +then=bend_resets,link_resets +cases=build/gourami_sbr_link/src/tests/cases/",
      "+test=random_start +cases=build/gourami_sbr_link/src/tests/cases/",
      "+test=resets +reset=mixed +then=bend_resets,link_resets +cases=build/gourami_sbr_link/src/tests/cases/",
      "+test=orbit +cases=build/gourami_sbr_link/src/tests/cases/"
    ]
  },
  "spec": "build/gourami_sbr_link/src/doc/interface.rst",
  "model": "build/gourami_sbr_link/src/model/gourami_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "stub_finder"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gourami_sbr.cfg.tcl",
    "sdc": [
      "constraints/gourami_sbr.func.sdc"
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
