{
  "top": "fle",
  "files": [
    "build/eco1/source/rtl/fle_pkg.sv",
    "build/eco1/source/rtl/fle.sv",
    "build/eco1/source/rtl/fle_bist_broadcast.sv",
    "build/eco1/source/rtl/fle_bist_scheduler.sv",
    "build/eco1/source/rtl/fle_cfg_broadcast.sv",
    "build/eco1/source/rtl/fle_cfg_decoder.sv",
    "build/eco1/source/rtl/fle_clock_gate.sv",
    "build/eco1/source/rtl/fle_lockup.sv",
    "build/eco1/source/rtl/fle_reset_sync.sv",
    "build/eco1/source/rtl/fle_skid_register.sv",
    "build/eco1/source/rtl/fle_slice.sv",
    "build/eco1/source/rtl/fle_slice_bist.sv",
    "build/eco1/source/rtl/fle_slice_command.sv",
    "build/eco1/source/rtl/fle_slice_input.sv",
    "build/eco1/source/rtl/fle_slice_output.sv",
    "build/eco1/source/rtl/fle_slice_select.sv",
    "build/eco1/source/rtl/fle_slice_stage.sv",
    "build/eco1/source/rtl/fle_sram_256x128.sv",
    "build/eco1/source/rtl/fle_sram_256x64.sv",
    "build/eco1/source/rtl/fle_sync.sv",
    "build/eco1/source/rtl/fle_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fle_tb",
    "files": [
      "build/eco1/source/tb/fle_ref_pkg.sv",
      "build/eco1/source/tb/fle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=backpressure",
      "+test=r1_burst",
      "+test=bist",
      "+test=r2_bist_traffic",
      "+test=r4_reset",
      "+test=resets",
      "+test=readback_starve",
      "+test=reset_broadcast",
      "+test=bist_slices",
      "+test=bist_fault +fault_macro=0:0:5:0,1:3:70,2:9:40:0,3:4:127:0,4:1:63,5:8:64:0,6:5:17:0,7:2:101"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fle_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fle_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fle/config.mk",
    "sdc": [
      "constraints/fle.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
