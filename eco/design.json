{
  "top": "callao_ime",
  "files": [
    "build/callao_ime_eco1/src/rtl/reset_sync.sv",
    "build/callao_ime_eco1/src/rtl/clock_gate.sv",
    "build/callao_ime_eco1/src/rtl/sram_256x64.sv",
    "build/callao_ime_eco1/src/rtl/tile_store.sv",
    "build/callao_ime_eco1/src/rtl/tile_column.sv",
    "build/callao_ime_eco1/src/rtl/tile_compressor.sv",
    "build/callao_ime_eco1/src/rtl/tile_sum.sv",
    "build/callao_ime_eco1/src/rtl/tile_rate.sv",
    "build/callao_ime_eco1/src/rtl/tile_minimum.sv",
    "build/callao_ime_eco1/src/rtl/tile_control.sv",
    "build/callao_ime_eco1/src/rtl/sad_tile.sv",
    "build/callao_ime_eco1/src/rtl/ime_reset.sv",
    "build/callao_ime_eco1/src/rtl/ime_config.sv",
    "build/callao_ime_eco1/src/rtl/ime_ref_intake.sv",
    "build/callao_ime_eco1/src/rtl/ime_window_writer.sv",
    "build/callao_ime_eco1/src/rtl/ime_block_intake.sv",
    "build/callao_ime_eco1/src/rtl/ime_sequencer.sv",
    "build/callao_ime_eco1/src/rtl/ime_row_feeder.sv",
    "build/callao_ime_eco1/src/rtl/ime_result_merge.sv",
    "build/callao_ime_eco1/src/rtl/ime_result_count.sv",
    "build/callao_ime_eco1/src/rtl/callao_ime.sv"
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
      "build/callao_ime_eco1/src/tb/callao_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=row_change",
      "+test=results +verilator+rand+reset+2 +verilator+seed+13",
      "+test=short_resets",
      "+test=weight_change",
      "+test=stalls",
      "+test=sweep",
      "+test=stalls +seed=2 +case=row_change,weight_change,extremes,ties,rate_terms",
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
