{
  "top": "callao_ime",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/tile_store.sv",
    "rtl/tile_column.sv",
    "rtl/tile_compressor.sv",
    "rtl/tile_sum.sv",
    "rtl/tile_rate.sv",
    "rtl/tile_minimum.sv",
    "rtl/tile_control.sv",
    "rtl/sad_tile.sv",
    "rtl/ime_reset.sv",
    "rtl/ime_config.sv",
    "rtl/ime_ref_intake.sv",
    "rtl/ime_window_writer.sv",
    "rtl/ime_block_intake.sv",
    "rtl/ime_sequencer.sv",
    "rtl/ime_row_feeder.sv",
    "rtl/ime_result_merge.sv",
    "rtl/ime_result_count.sv",
    "rtl/callao_ime.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "axil_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "callao_tb",
    "files": [
      "tb/callao_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=row_change +then=status_edges",
      "+test=results +verilator+rand+reset+2 +verilator+seed+13",
      "+test=short_resets",
      "+test=weight_change",
      "+test=stalls",
      "+test=sweep",
      "+test=stalls +seed=2 +case=row_change,weight_change,extremes,ties,rate_terms,far_vertical",
      "+test=stalls +seed=3 +case=sweep_swapped",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_phase +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_phase +verilator+rand+reset+2 +verilator+seed+22"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/callao_model.py",
  "macros": [
    "fakeram_256x64",
    "sad_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/callao_ime.tcl",
    "sdc": [
      "constraints/callao_ime_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation and Evaluation of Single Filter Frequency Masking Narrow-Band High-Speed Recursive Digital Filters"
    ]
  }
}
