{
  "top": "iru",
  "files": [
    "rtl/iru.v",
    "rtl/iru_clock_gate.v",
    "rtl/iru_composer.v",
    "rtl/iru_config.v",
    "rtl/iru_events.v",
    "rtl/iru_intake.v",
    "rtl/iru_inval.v",
    "rtl/iru_lookup.v",
    "rtl/iru_lookup_queue.v",
    "rtl/iru_lookup_replay.v",
    "rtl/iru_skid.v",
    "rtl/iru_sram_ctx.v",
    "rtl/iru_sram_entry.v",
    "rtl/iru_sram_rmap.v",
    "rtl/iru_sram_s2.v",
    "rtl/iru_sram_tag.v",
    "rtl/iru_sync.v",
    "rtl/iru_tracker.v",
    "rtl/iru_walker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iru_tb",
    "files": [
      "model/iru_model.sv",
      "tb/iru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=lookup",
      "+test=inval",
      "+test=order",
      "+test=stress +seed=1",
      "+test=parity",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_min +seed=3",
      "+test=reset_sweep",
      "+test=workload",
      "+test=sweep",
      "+test=steady",
      "+test=s2fill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iru_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iru/settings.tcl",
    "sdc": [
      "constraints/iru_func.sdc",
      "constraints/iru_shift.sdc"
    ]
  },
  "goal": {
    "figure": "miss_occupancy_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Adapting Semiconductor Memory to Small Machine Applications"
    ]
  }
}