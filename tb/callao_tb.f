// RTL
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/tile_store.sv
rtl/tile_column.sv
rtl/tile_compressor.sv
rtl/tile_sum.sv
rtl/tile_rate.sv
rtl/tile_minimum.sv
rtl/tile_control.sv
rtl/sad_tile.sv
rtl/ime_reset.sv
rtl/ime_config.sv
rtl/ime_ref_intake.sv
rtl/ime_window_writer.sv
rtl/ime_block_intake.sv
rtl/ime_sequencer.sv
rtl/ime_row_feeder.sv
rtl/ime_result_merge.sv
rtl/ime_result_count.sv
rtl/callao_ime.sv

// cells
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/cells/fakeram_256x64.sv

// bench
tb/callao_tb.sv
