{
  "top": "sad_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/tile_store.sv",
    "rtl/tile_column.sv",
    "rtl/tile_compressor.sv",
    "rtl/tile_sum.sv",
    "rtl/tile_rate.sv",
    "rtl/tile_minimum.sv",
    "rtl/tile_control.sv",
    "rtl/sad_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "callao_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/sram_256x64.sv",
      "rtl/ime_reset.sv",
      "rtl/ime_config.sv",
      "rtl/ime_ref_intake.sv",
      "rtl/ime_window_writer.sv",
      "rtl/ime_block_intake.sv",
      "rtl/ime_sequencer.sv",
      "rtl/ime_row_feeder.sv",
      "rtl/ime_result_merge.sv",
      "rtl/callao_ime.sv",
      "tb/callao_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=row_change",
      "+test=short_resets",
      "+test=weight_change",
      "+test=stalls",
      "+test=sweep",
      "+test=stalls +seed=2 +case=row_change,weight_change,extremes,ties,rate_terms,far_vertical",
      "+test=stalls +seed=3 +case=sweep_swapped",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+21",
      "+test=reset_phase +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_phase +verilator+rand+reset+2 +verilator+seed+22"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/callao_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/sad_tile.tcl",
    "sdc": [
      "constraints/sad_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation and Evaluation of Single Filter Frequency Masking Narrow-Band High-Speed Recursive Digital Filters"
    ]
  }
}
