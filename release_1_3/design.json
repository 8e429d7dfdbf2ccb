{
  "top": "mesarthim_ism",
  "files": [
    "build/release_1_3/rtl/ism_pkg.sv",
    "build/release_1_3/rtl/ism_candgen.sv",
    "build/release_1_3/rtl/ism_clock_gate.sv",
    "build/release_1_3/rtl/ism_consolidate.sv",
    "build/release_1_3/rtl/ism_context.sv",
    "build/release_1_3/rtl/ism_format.sv",
    "build/release_1_3/rtl/ism_ingest.sv",
    "build/release_1_3/rtl/ism_lane.sv",
    "build/release_1_3/rtl/ism_refwin.sv",
    "build/release_1_3/rtl/ism_rescale.sv",
    "build/release_1_3/rtl/ism_reset_sync.sv",
    "build/release_1_3/rtl/ism_sram_256x32.sv",
    "build/release_1_3/rtl/ism_sram_256x64.sv",
    "build/release_1_3/rtl/ism_sram_64x256.sv",
    "build/release_1_3/rtl/ism_sync.sv",
    "build/release_1_3/rtl/ism_window.sv",
    "build/release_1_3/rtl/mesarthim_ism.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "dec_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dec_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ism_tb",
    "files": [
      "build/release_1_3/tb/ism_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release_1_3/tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frame_field",
      "+test=extremes",
      "+test=contexts",
      "+test=backpressure",
      "+test=queue",
      "+test=hover",
      "+test=reset_dec",
      "+test=reset_sweep",
      "+test=reset_core",
      "+test=errors",
      "+test=edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/release_1_3/model/ism_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mesarthim_ism_1_3.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
