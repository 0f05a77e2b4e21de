# ==============================================================================
# callao_ime.toml          Sign-off configuration of the top level
# ==============================================================================
include = "signoff/callao_ime.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/callao_ime/synth/synth.v"
def   = "build/callao_ime/final/final.def"
gds   = "build/callao_ime/final/callao_ime.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/callao_ime_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/callao_ime_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "sad_tile"
lef  = "build/sad_tile/views/sad_tile.lef"
gds  = "build/sad_tile/final/sad_tile.gds"
lib  = { slow = "build/sad_tile/views/sad_tile_slow.lib", typical = "build/sad_tile/views/sad_tile_typical.lib", fast = "build/sad_tile/views/sad_tile_fast.lib" }
report = "build/signoff/sad_tile/report.json"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement"

# ------------------------------------------------------------------------------
# Structure and crossings
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
          "s_axil_wstrb[3]",
          "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]",
          "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
          "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]",
          "s_axil_wdata[31]"]
reason = "registers are word aligned, and no register bit lies above bit 18, so the low address bits, the top byte's strobe and write data bits 19 to 31 are not used"

[[crossing]]
scheme = "static"
from   = ["u_tile*.best_cost[16]", "u_tile*.best_cost[17]", "u_tile*.best_cost[18]", "u_tile*.best_cost[19]"]
to     = ["u_merge.capture_q"]
reason = "bits 16 to 19 of every tile's cost are constant zero, because no cost reaches 2^16, so the tile's timing model gives them no arc; the testbench asserts bits 19 to 16 of every result's cost zero"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_tile*.scan_in"]
modes  = ["func"]
reason = "scan shift data into the tiles' chains, setup false in func only: with scan_en low no tile register takes scan_in (make check-scan-in proves it on the routed tile, and that every tile scan_en pin follows scan_en at the top); the shift mode times these links at 5 ns, and their hold stays timed in func"

# ------------------------------------------------------------------------------
# Die, pins and pin order of release 1.1
# ------------------------------------------------------------------------------
# The start is the release 1.1 top's routed DEF cut down to its outline, rows,
# tiles, SRAMs and pins by scripts/outline_def.py (make outline-1.1), so
# placement holds the macros in their places.
[frozen]
start = "signoff/start/callao_ime_1.1.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# ------------------------------------------------------------------------------
# Targets of release 1.4, against release 1.3 (run 14)
# ------------------------------------------------------------------------------
# Top logic power: the engine's power less the tiles' and the SRAMs' (17.4 mW)
[[goal]]
figure = "top_logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 19.4

# Top placed cells, spares included (23,189)
[[goal]]
figure = "placed_cells"
max    = 27000

# Setup at SS and hold at FF (+34.6 and +11.9 ps)
[[goal]]
figure = "setup_slack_ns"
min    = 0.030

[[goal]]
figure = "hold_slack_ns"
min    = 0.008

# axil_clk registers' mean arrival less the clk registers', in ps (+29.0 at
# SS, +29.3 at FF)
[[goal]]
figure = "axil_clk_offset_ss_ps"
value  = "1000 * (clock_arrival_axil_clk_func_SS_ns - clock_arrival_clk_func_SS_ns)"
min    = 0.0
max    = 41.6

[[goal]]
figure = "axil_clk_offset_ff_ps"
value  = "1000 * (clock_arrival_axil_clk_func_FF_ns - clock_arrival_clk_func_FF_ns)"
min    = 0.0
max    = 41.6

# Engine power and workload energy with each SRAM counted once: power_mw
# holds both the SRAMs' Liberty power and the 4 mW each (32 mW for eight)
# that the limits add for the drop analysis.
[[goal]]
figure = "engine_power_mw"
value  = "power_mw - 32.0"

[[goal]]
figure = "engine_energy_nj"
value  = "workload_energy_nj * (power_mw - 32.0) / power_mw"

# ------------------------------------------------------------------------------
# Deliberate test bugs
# ------------------------------------------------------------------------------
[[fault]]
patch = "tests/faults/late_port_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cost_bit_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/results_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/late_count.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/config_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rate_row_subtracted.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Own checks, each failing once on a planted fault
# ------------------------------------------------------------------------------
[[fault]]
name    = "latency_merge_wait"
build   = '''perl -pi -e 's/TILE_LATENCY = 7\b/TILE_LATENCY = 14/' rtl/ime_result_merge.sv && grep -q 'TILE_LATENCY = 14' rtl/ime_result_merge.sv'''
command = "make --no-print-directory check-latency"
says    = "LATENCY FAIL"

[[fault]]
name    = "xreset_head_valid"
build   = '''perl -pi -e 's/^(\s*)head_valid <= 1.b0;/$1\/\/ reset removed/' rtl/ime_result_merge.sv && grep -q 'reset removed' rtl/ime_result_merge.sv'''
command = "make --no-print-directory check-xreset"
says    = "XRESET FAIL"

[[fault]]
name    = "flat_short_period"
build   = '''perl -pi -e 's/^set clk_period 833$/set clk_period 733/' constraints/callao_ime_func.sdc && grep -q '^set clk_period 733$' constraints/callao_ime_func.sdc'''
command = "make --no-print-directory check-flat-extracted"
says    = "FLAT FAIL"
needs   = ["build/sad_tile/final/final.odb", "build/sad_tile/final/final.v",
           "build/callao_ime/final/final.odb", "build/callao_ime/final/final.v"]

[[fault]]
name    = "scan_swapped_flops"
build   = "python3 scripts/scan/plant_fault.py swap build/callao_ime/final/final.v build/callao_ime/place/chains.txt build/callao_ime/final/final.v 0"
command = "make --no-print-directory check-scan-callao_ime"
says    = "SCAN MISS"
needs   = ["build/callao_ime/final/final.v", "build/callao_ime/place/chains.txt",
           "build/sad_tile/final/final.v", "build/sad_tile/cts/chains.txt"]

[[fault]]
name    = "slvt_everywhere"
build   = '''perl -pi -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' build/callao_ime/final/final.v'''
command = "make --no-print-directory check-slvt-callao_ime"
says    = "SLVT FAIL"
needs   = ["build/callao_ime/final/final.v"]

[[fault]]
name    = "floorplan_wide_channel"
build   = '''perl -pi -e 's/^(\s*- u_tile1 sad_tile \+ FIXED \( )(\d+)/$1.($2 + 5000)/e' build/callao_ime/place/place.def'''
command = "make --no-print-directory check-callao_ime"
says    = "FAIL  channels"
needs   = ["build/callao_ime/place/place.def", "build/callao_ime/place/chains.txt"]

[[fault]]
name    = "count_nine_bits"
build   = '''perl -pi -e 's/logic \[15:0\] count_q;/logic [8:0]  count_q;/' rtl/ime_result_count.sv && grep -q 'logic \[8:0\]  count_q;' rtl/ime_result_count.sv'''
command = "make --no-print-directory check-result-count"
says    = "COUNT FAIL"

[[fault]]
name    = "balance_delay_removed"
build   = "python3 scripts/remove_clock_delay.py build/callao_ime/final/final.v build/callao_ime/final/final.v"
command = "make --no-print-directory check-clock-balance-extracted"
says    = "BALANCE FAIL outside"
needs   = ["build/callao_ime/final/final.odb", "build/callao_ime/final/final.v",
           "build/sad_tile/views/sad_tile_slow.lib", "build/sad_tile/views/sad_tile_fast.lib"]

# ------------------------------------------------------------------------------
# Supply feed points: the bump pads that the integration notes require
# ------------------------------------------------------------------------------
[power]
# >>> generated by make bumps from the top's floorplan, do not edit
# Generated by flow/callao_ime/bumps.tcl from the 391.824 x 270.000 um die:
# 16.0 um pads every 50.4 um, ground pads offset by half a pitch.
sources.VDD = [
  ["M9", 32.805, 19.200],
  ["M9", 32.805, 23.200],
  ["M9", 32.805, 27.200],
  ["M9", 32.805, 31.200],
  ["M9", 27.810, 19.200],
  ["M9", 27.810, 23.200],
  ["M9", 27.810, 27.200],
  ["M9", 27.810, 31.200],
  ["M9", 22.410, 19.200],
  ["M9", 22.410, 23.200],
  ["M9", 22.410, 27.200],
  ["M9", 22.410, 31.200],
  ["M9", 17.505, 19.200],
  ["M9", 17.505, 23.200],
  ["M9", 17.505, 27.200],
  ["M9", 17.505, 31.200],
  ["M9", 81.810, 19.200],
  ["M9", 81.810, 23.200],
  ["M9", 81.810, 27.200],
  ["M9", 81.810, 31.200],
  ["M9", 76.410, 19.200],
  ["M9", 76.410, 23.200],
  ["M9", 76.410, 27.200],
  ["M9", 76.410, 31.200],
  ["M9", 71.010, 19.200],
  ["M9", 71.010, 23.200],
  ["M9", 71.010, 27.200],
  ["M9", 71.010, 31.200],
  ["M9", 130.410, 19.200],
  ["M9", 130.410, 23.200],
  ["M9", 130.410, 27.200],
  ["M9", 130.410, 31.200],
  ["M9", 125.010, 19.200],
  ["M9", 125.010, 23.200],
  ["M9", 125.010, 27.200],
  ["M9", 125.010, 31.200],
  ["M9", 119.610, 19.200],
  ["M9", 119.610, 23.200],
  ["M9", 119.610, 27.200],
  ["M9", 119.610, 31.200],
  ["M9", 184.005, 19.200],
  ["M9", 184.005, 23.200],
  ["M9", 184.005, 27.200],
  ["M9", 184.005, 31.200],
  ["M9", 179.010, 19.200],
  ["M9", 179.010, 23.200],
  ["M9", 179.010, 27.200],
  ["M9", 179.010, 31.200],
  ["M9", 173.610, 19.200],
  ["M9", 173.610, 23.200],
  ["M9", 173.610, 27.200],
  ["M9", 173.610, 31.200],
  ["M9", 168.705, 19.200],
  ["M9", 168.705, 23.200],
  ["M9", 168.705, 27.200],
  ["M9", 168.705, 31.200],
  ["M9", 233.010, 19.200],
  ["M9", 233.010, 23.200],
  ["M9", 233.010, 27.200],
  ["M9", 233.010, 31.200],
  ["M9", 227.610, 19.200],
  ["M9", 227.610, 23.200],
  ["M9", 227.610, 27.200],
  ["M9", 227.610, 31.200],
  ["M9", 222.210, 19.200],
  ["M9", 222.210, 23.200],
  ["M9", 222.210, 27.200],
  ["M9", 222.210, 31.200],
  ["M9", 281.610, 19.200],
  ["M9", 281.610, 23.200],
  ["M9", 281.610, 27.200],
  ["M9", 281.610, 31.200],
  ["M9", 276.210, 19.200],
  ["M9", 276.210, 23.200],
  ["M9", 276.210, 27.200],
  ["M9", 276.210, 31.200],
  ["M9", 270.810, 19.200],
  ["M9", 270.810, 23.200],
  ["M9", 270.810, 27.200],
  ["M9", 270.810, 31.200],
  ["M9", 335.205, 19.200],
  ["M9", 335.205, 23.200],
  ["M9", 335.205, 27.200],
  ["M9", 335.205, 31.200],
  ["M9", 330.210, 19.200],
  ["M9", 330.210, 23.200],
  ["M9", 330.210, 27.200],
  ["M9", 330.210, 31.200],
  ["M9", 324.810, 19.200],
  ["M9", 324.810, 23.200],
  ["M9", 324.810, 27.200],
  ["M9", 324.810, 31.200],
  ["M9", 319.905, 19.200],
  ["M9", 319.905, 23.200],
  ["M9", 319.905, 27.200],
  ["M9", 319.905, 31.200],
  ["M9", 384.210, 19.200],
  ["M9", 384.210, 23.200],
  ["M9", 384.210, 27.200],
  ["M9", 384.210, 31.200],
  ["M9", 378.810, 19.200],
  ["M9", 378.810, 23.200],
  ["M9", 378.810, 27.200],
  ["M9", 378.810, 31.200],
  ["M9", 373.410, 19.200],
  ["M9", 373.410, 23.200],
  ["M9", 373.410, 27.200],
  ["M9", 373.410, 31.200],
  ["M9", 32.805, 69.600],
  ["M9", 32.805, 73.600],
  ["M9", 32.805, 77.600],
  ["M9", 32.805, 81.600],
  ["M9", 27.810, 69.600],
  ["M9", 27.810, 73.600],
  ["M9", 27.810, 77.600],
  ["M9", 27.810, 81.600],
  ["M9", 22.410, 69.600],
  ["M9", 22.410, 73.600],
  ["M9", 22.410, 77.600],
  ["M9", 22.410, 81.600],
  ["M9", 17.505, 69.600],
  ["M9", 17.505, 73.600],
  ["M9", 17.505, 77.600],
  ["M9", 17.505, 81.600],
  ["M9", 81.810, 69.600],
  ["M9", 81.810, 73.600],
  ["M9", 81.810, 77.600],
  ["M9", 81.810, 81.600],
  ["M9", 76.410, 69.600],
  ["M9", 76.410, 73.600],
  ["M9", 76.410, 77.600],
  ["M9", 76.410, 81.600],
  ["M9", 71.010, 69.600],
  ["M9", 71.010, 73.600],
  ["M9", 71.010, 77.600],
  ["M9", 71.010, 81.600],
  ["M9", 130.410, 69.600],
  ["M9", 130.410, 73.600],
  ["M9", 130.410, 77.600],
  ["M9", 130.410, 81.600],
  ["M9", 125.010, 69.600],
  ["M9", 125.010, 73.600],
  ["M9", 125.010, 77.600],
  ["M9", 125.010, 81.600],
  ["M9", 119.610, 69.600],
  ["M9", 119.610, 73.600],
  ["M9", 119.610, 77.600],
  ["M9", 119.610, 81.600],
  ["M9", 184.005, 69.600],
  ["M9", 184.005, 73.600],
  ["M9", 184.005, 77.600],
  ["M9", 184.005, 81.600],
  ["M9", 179.010, 69.600],
  ["M9", 179.010, 73.600],
  ["M9", 179.010, 77.600],
  ["M9", 179.010, 81.600],
  ["M9", 173.610, 69.600],
  ["M9", 173.610, 73.600],
  ["M9", 173.610, 77.600],
  ["M9", 173.610, 81.600],
  ["M9", 168.705, 69.600],
  ["M9", 168.705, 73.600],
  ["M9", 168.705, 77.600],
  ["M9", 168.705, 81.600],
  ["M9", 233.010, 69.600],
  ["M9", 233.010, 73.600],
  ["M9", 233.010, 77.600],
  ["M9", 233.010, 81.600],
  ["M9", 227.610, 69.600],
  ["M9", 227.610, 73.600],
  ["M9", 227.610, 77.600],
  ["M9", 227.610, 81.600],
  ["M9", 222.210, 69.600],
  ["M9", 222.210, 73.600],
  ["M9", 222.210, 77.600],
  ["M9", 222.210, 81.600],
  ["M9", 281.610, 69.600],
  ["M9", 281.610, 73.600],
  ["M9", 281.610, 77.600],
  ["M9", 281.610, 81.600],
  ["M9", 276.210, 69.600],
  ["M9", 276.210, 73.600],
  ["M9", 276.210, 77.600],
  ["M9", 276.210, 81.600],
  ["M9", 270.810, 69.600],
  ["M9", 270.810, 73.600],
  ["M9", 270.810, 77.600],
  ["M9", 270.810, 81.600],
  ["M9", 335.205, 69.600],
  ["M9", 335.205, 73.600],
  ["M9", 335.205, 77.600],
  ["M9", 335.205, 81.600],
  ["M9", 330.210, 69.600],
  ["M9", 330.210, 73.600],
  ["M9", 330.210, 77.600],
  ["M9", 330.210, 81.600],
  ["M9", 324.810, 69.600],
  ["M9", 324.810, 73.600],
  ["M9", 324.810, 77.600],
  ["M9", 324.810, 81.600],
  ["M9", 319.905, 69.600],
  ["M9", 319.905, 73.600],
  ["M9", 319.905, 77.600],
  ["M9", 319.905, 81.600],
  ["M9", 384.210, 69.600],
  ["M9", 384.210, 73.600],
  ["M9", 384.210, 77.600],
  ["M9", 384.210, 81.600],
  ["M9", 378.810, 69.600],
  ["M9", 378.810, 73.600],
  ["M9", 378.810, 77.600],
  ["M9", 378.810, 81.600],
  ["M9", 373.410, 69.600],
  ["M9", 373.410, 73.600],
  ["M9", 373.410, 77.600],
  ["M9", 373.410, 81.600],
  ["M9", 32.805, 120.000],
  ["M9", 32.805, 124.000],
  ["M9", 32.805, 128.000],
  ["M9", 32.805, 132.000],
  ["M9", 27.810, 120.000],
  ["M9", 27.810, 124.000],
  ["M9", 27.810, 128.000],
  ["M9", 27.810, 132.000],
  ["M9", 22.410, 120.000],
  ["M9", 22.410, 124.000],
  ["M9", 22.410, 128.000],
  ["M9", 22.410, 132.000],
  ["M9", 17.505, 120.000],
  ["M9", 17.505, 124.000],
  ["M9", 17.505, 128.000],
  ["M9", 17.505, 132.000],
  ["M9", 81.810, 120.000],
  ["M9", 81.810, 124.000],
  ["M9", 81.810, 128.000],
  ["M9", 81.810, 132.000],
  ["M9", 76.410, 120.000],
  ["M9", 76.410, 124.000],
  ["M9", 76.410, 128.000],
  ["M9", 76.410, 132.000],
  ["M9", 71.010, 120.000],
  ["M9", 71.010, 124.000],
  ["M9", 71.010, 128.000],
  ["M9", 71.010, 132.000],
  ["M9", 130.410, 120.000],
  ["M9", 130.410, 124.000],
  ["M9", 130.410, 128.000],
  ["M9", 130.410, 132.000],
  ["M9", 125.010, 120.000],
  ["M9", 125.010, 124.000],
  ["M9", 125.010, 128.000],
  ["M9", 125.010, 132.000],
  ["M9", 119.610, 120.000],
  ["M9", 119.610, 124.000],
  ["M9", 119.610, 128.000],
  ["M9", 119.610, 132.000],
  ["M9", 184.005, 120.000],
  ["M9", 184.005, 124.000],
  ["M9", 184.005, 128.000],
  ["M9", 184.005, 132.000],
  ["M9", 179.010, 120.000],
  ["M9", 179.010, 124.000],
  ["M9", 179.010, 128.000],
  ["M9", 179.010, 132.000],
  ["M9", 173.610, 120.000],
  ["M9", 173.610, 124.000],
  ["M9", 173.610, 128.000],
  ["M9", 173.610, 132.000],
  ["M9", 168.705, 120.000],
  ["M9", 168.705, 124.000],
  ["M9", 168.705, 128.000],
  ["M9", 168.705, 132.000],
  ["M9", 233.010, 120.000],
  ["M9", 233.010, 124.000],
  ["M9", 233.010, 128.000],
  ["M9", 233.010, 132.000],
  ["M9", 227.610, 120.000],
  ["M9", 227.610, 124.000],
  ["M9", 227.610, 128.000],
  ["M9", 227.610, 132.000],
  ["M9", 222.210, 120.000],
  ["M9", 222.210, 124.000],
  ["M9", 222.210, 128.000],
  ["M9", 222.210, 132.000],
  ["M9", 281.610, 120.000],
  ["M9", 281.610, 124.000],
  ["M9", 281.610, 128.000],
  ["M9", 281.610, 132.000],
  ["M9", 276.210, 120.000],
  ["M9", 276.210, 124.000],
  ["M9", 276.210, 128.000],
  ["M9", 276.210, 132.000],
  ["M9", 270.810, 120.000],
  ["M9", 270.810, 124.000],
  ["M9", 270.810, 128.000],
  ["M9", 270.810, 132.000],
  ["M9", 335.205, 120.000],
  ["M9", 335.205, 124.000],
  ["M9", 335.205, 128.000],
  ["M9", 335.205, 132.000],
  ["M9", 330.210, 120.000],
  ["M9", 330.210, 124.000],
  ["M9", 330.210, 128.000],
  ["M9", 330.210, 132.000],
  ["M9", 324.810, 120.000],
  ["M9", 324.810, 124.000],
  ["M9", 324.810, 128.000],
  ["M9", 324.810, 132.000],
  ["M9", 319.905, 120.000],
  ["M9", 319.905, 124.000],
  ["M9", 319.905, 128.000],
  ["M9", 319.905, 132.000],
  ["M9", 384.210, 120.000],
  ["M9", 384.210, 124.000],
  ["M9", 384.210, 128.000],
  ["M9", 384.210, 132.000],
  ["M9", 378.810, 120.000],
  ["M9", 378.810, 124.000],
  ["M9", 378.810, 128.000],
  ["M9", 378.810, 132.000],
  ["M9", 373.410, 120.000],
  ["M9", 373.410, 124.000],
  ["M9", 373.410, 128.000],
  ["M9", 373.410, 132.000],
  ["M9", 32.805, 170.400],
  ["M9", 32.805, 174.400],
  ["M9", 32.805, 178.400],
  ["M9", 32.805, 182.400],
  ["M9", 27.810, 170.400],
  ["M9", 27.810, 174.400],
  ["M9", 27.810, 178.400],
  ["M9", 27.810, 182.400],
  ["M9", 22.410, 170.400],
  ["M9", 22.410, 174.400],
  ["M9", 22.410, 178.400],
  ["M9", 22.410, 182.400],
  ["M9", 17.505, 170.400],
  ["M9", 17.505, 174.400],
  ["M9", 17.505, 178.400],
  ["M9", 17.505, 182.400],
  ["M9", 81.810, 170.400],
  ["M9", 81.810, 174.400],
  ["M9", 81.810, 178.400],
  ["M9", 81.810, 182.400],
  ["M9", 76.410, 170.400],
  ["M9", 76.410, 174.400],
  ["M9", 76.410, 178.400],
  ["M9", 76.410, 182.400],
  ["M9", 71.010, 170.400],
  ["M9", 71.010, 174.400],
  ["M9", 71.010, 178.400],
  ["M9", 71.010, 182.400],
  ["M9", 130.410, 170.400],
  ["M9", 130.410, 174.400],
  ["M9", 130.410, 178.400],
  ["M9", 130.410, 182.400],
  ["M9", 125.010, 170.400],
  ["M9", 125.010, 174.400],
  ["M9", 125.010, 178.400],
  ["M9", 125.010, 182.400],
  ["M9", 119.610, 170.400],
  ["M9", 119.610, 174.400],
  ["M9", 119.610, 178.400],
  ["M9", 119.610, 182.400],
  ["M9", 184.005, 170.400],
  ["M9", 184.005, 174.400],
  ["M9", 184.005, 178.400],
  ["M9", 184.005, 182.400],
  ["M9", 179.010, 170.400],
  ["M9", 179.010, 174.400],
  ["M9", 179.010, 178.400],
  ["M9", 179.010, 182.400],
  ["M9", 173.610, 170.400],
  ["M9", 173.610, 174.400],
  ["M9", 173.610, 178.400],
  ["M9", 173.610, 182.400],
  ["M9", 168.705, 170.400],
  ["M9", 168.705, 174.400],
  ["M9", 168.705, 178.400],
  ["M9", 168.705, 182.400],
  ["M9", 233.010, 170.400],
  ["M9", 233.010, 174.400],
  ["M9", 233.010, 178.400],
  ["M9", 233.010, 182.400],
  ["M9", 227.610, 170.400],
  ["M9", 227.610, 174.400],
  ["M9", 227.610, 178.400],
  ["M9", 227.610, 182.400],
  ["M9", 222.210, 170.400],
  ["M9", 222.210, 174.400],
  ["M9", 222.210, 178.400],
  ["M9", 222.210, 182.400],
  ["M9", 281.610, 170.400],
  ["M9", 281.610, 174.400],
  ["M9", 281.610, 178.400],
  ["M9", 281.610, 182.400],
  ["M9", 276.210, 170.400],
  ["M9", 276.210, 174.400],
  ["M9", 276.210, 178.400],
  ["M9", 276.210, 182.400],
  ["M9", 270.810, 170.400],
  ["M9", 270.810, 174.400],
  ["M9", 270.810, 178.400],
  ["M9", 270.810, 182.400],
  ["M9", 335.205, 170.400],
  ["M9", 335.205, 174.400],
  ["M9", 335.205, 178.400],
  ["M9", 335.205, 182.400],
  ["M9", 330.210, 170.400],
  ["M9", 330.210, 174.400],
  ["M9", 330.210, 178.400],
  ["M9", 330.210, 182.400],
  ["M9", 324.810, 170.400],
  ["M9", 324.810, 174.400],
  ["M9", 324.810, 178.400],
  ["M9", 324.810, 182.400],
  ["M9", 319.905, 170.400],
  ["M9", 319.905, 174.400],
  ["M9", 319.905, 178.400],
  ["M9", 319.905, 182.400],
  ["M9", 384.210, 170.400],
  ["M9", 384.210, 174.400],
  ["M9", 384.210, 178.400],
  ["M9", 384.210, 182.400],
  ["M9", 378.810, 170.400],
  ["M9", 378.810, 174.400],
  ["M9", 378.810, 178.400],
  ["M9", 378.810, 182.400],
  ["M9", 373.410, 170.400],
  ["M9", 373.410, 174.400],
  ["M9", 373.410, 178.400],
  ["M9", 373.410, 182.400],
  ["M9", 32.805, 220.800],
  ["M9", 32.805, 224.800],
  ["M9", 32.805, 228.800],
  ["M9", 32.805, 232.800],
  ["M9", 27.810, 220.800],
  ["M9", 27.810, 224.800],
  ["M9", 27.810, 228.800],
  ["M9", 27.810, 232.800],
  ["M9", 22.410, 220.800],
  ["M9", 22.410, 224.800],
  ["M9", 22.410, 228.800],
  ["M9", 22.410, 232.800],
  ["M9", 17.505, 220.800],
  ["M9", 17.505, 224.800],
  ["M9", 17.505, 228.800],
  ["M9", 17.505, 232.800],
  ["M9", 81.810, 220.800],
  ["M9", 81.810, 224.800],
  ["M9", 81.810, 228.800],
  ["M9", 81.810, 232.800],
  ["M9", 76.410, 220.800],
  ["M9", 76.410, 224.800],
  ["M9", 76.410, 228.800],
  ["M9", 76.410, 232.800],
  ["M9", 71.010, 220.800],
  ["M9", 71.010, 224.800],
  ["M9", 71.010, 228.800],
  ["M9", 71.010, 232.800],
  ["M9", 130.410, 220.800],
  ["M9", 130.410, 224.800],
  ["M9", 130.410, 228.800],
  ["M9", 130.410, 232.800],
  ["M9", 125.010, 220.800],
  ["M9", 125.010, 224.800],
  ["M9", 125.010, 228.800],
  ["M9", 125.010, 232.800],
  ["M9", 119.610, 220.800],
  ["M9", 119.610, 224.800],
  ["M9", 119.610, 228.800],
  ["M9", 119.610, 232.800],
  ["M9", 184.005, 220.800],
  ["M9", 184.005, 224.800],
  ["M9", 184.005, 228.800],
  ["M9", 184.005, 232.800],
  ["M9", 179.010, 220.800],
  ["M9", 179.010, 224.800],
  ["M9", 179.010, 228.800],
  ["M9", 179.010, 232.800],
  ["M9", 173.610, 220.800],
  ["M9", 173.610, 224.800],
  ["M9", 173.610, 228.800],
  ["M9", 173.610, 232.800],
  ["M9", 168.705, 220.800],
  ["M9", 168.705, 224.800],
  ["M9", 168.705, 228.800],
  ["M9", 168.705, 232.800],
  ["M9", 233.010, 220.800],
  ["M9", 233.010, 224.800],
  ["M9", 233.010, 228.800],
  ["M9", 233.010, 232.800],
  ["M9", 227.610, 220.800],
  ["M9", 227.610, 224.800],
  ["M9", 227.610, 228.800],
  ["M9", 227.610, 232.800],
  ["M9", 222.210, 220.800],
  ["M9", 222.210, 224.800],
  ["M9", 222.210, 228.800],
  ["M9", 222.210, 232.800],
  ["M9", 281.610, 220.800],
  ["M9", 281.610, 224.800],
  ["M9", 281.610, 228.800],
  ["M9", 281.610, 232.800],
  ["M9", 276.210, 220.800],
  ["M9", 276.210, 224.800],
  ["M9", 276.210, 228.800],
  ["M9", 276.210, 232.800],
  ["M9", 270.810, 220.800],
  ["M9", 270.810, 224.800],
  ["M9", 270.810, 228.800],
  ["M9", 270.810, 232.800],
  ["M9", 335.205, 220.800],
  ["M9", 335.205, 224.800],
  ["M9", 335.205, 228.800],
  ["M9", 335.205, 232.800],
  ["M9", 330.210, 220.800],
  ["M9", 330.210, 224.800],
  ["M9", 330.210, 228.800],
  ["M9", 330.210, 232.800],
  ["M9", 324.810, 220.800],
  ["M9", 324.810, 224.800],
  ["M9", 324.810, 228.800],
  ["M9", 324.810, 232.800],
  ["M9", 319.905, 220.800],
  ["M9", 319.905, 224.800],
  ["M9", 319.905, 228.800],
  ["M9", 319.905, 232.800],
  ["M9", 384.210, 220.800],
  ["M9", 384.210, 224.800],
  ["M9", 384.210, 228.800],
  ["M9", 384.210, 232.800],
  ["M9", 378.810, 220.800],
  ["M9", 378.810, 224.800],
  ["M9", 378.810, 228.800],
  ["M9", 378.810, 232.800],
  ["M9", 373.410, 220.800],
  ["M9", 373.410, 224.800],
  ["M9", 373.410, 228.800],
  ["M9", 373.410, 232.800]
]
sources.VSS = [
  ["M9", 57.510, 44.400],
  ["M9", 57.510, 48.400],
  ["M9", 57.510, 52.400],
  ["M9", 57.510, 56.400],
  ["M9", 52.110, 44.400],
  ["M9", 52.110, 48.400],
  ["M9", 52.110, 52.400],
  ["M9", 52.110, 56.400],
  ["M9", 46.710, 44.400],
  ["M9", 46.710, 48.400],
  ["M9", 46.710, 52.400],
  ["M9", 46.710, 56.400],
  ["M9", 106.110, 44.400],
  ["M9", 106.110, 48.400],
  ["M9", 106.110, 52.400],
  ["M9", 106.110, 56.400],
  ["M9", 100.710, 44.400],
  ["M9", 100.710, 48.400],
  ["M9", 100.710, 52.400],
  ["M9", 100.710, 56.400],
  ["M9", 95.310, 44.400],
  ["M9", 95.310, 48.400],
  ["M9", 95.310, 52.400],
  ["M9", 95.310, 56.400],
  ["M9", 154.710, 44.400],
  ["M9", 154.710, 48.400],
  ["M9", 154.710, 52.400],
  ["M9", 154.710, 56.400],
  ["M9", 149.310, 44.400],
  ["M9", 149.310, 48.400],
  ["M9", 149.310, 52.400],
  ["M9", 149.310, 56.400],
  ["M9", 143.955, 44.400],
  ["M9", 143.955, 48.400],
  ["M9", 143.955, 52.400],
  ["M9", 143.955, 56.400],
  ["M9", 208.710, 44.400],
  ["M9", 208.710, 48.400],
  ["M9", 208.710, 52.400],
  ["M9", 208.710, 56.400],
  ["M9", 203.310, 44.400],
  ["M9", 203.310, 48.400],
  ["M9", 203.310, 52.400],
  ["M9", 203.310, 56.400],
  ["M9", 197.910, 44.400],
  ["M9", 197.910, 48.400],
  ["M9", 197.910, 52.400],
  ["M9", 197.910, 56.400],
  ["M9", 257.310, 44.400],
  ["M9", 257.310, 48.400],
  ["M9", 257.310, 52.400],
  ["M9", 257.310, 56.400],
  ["M9", 251.910, 44.400],
  ["M9", 251.910, 48.400],
  ["M9", 251.910, 52.400],
  ["M9", 251.910, 56.400],
  ["M9", 246.510, 44.400],
  ["M9", 246.510, 48.400],
  ["M9", 246.510, 52.400],
  ["M9", 246.510, 56.400],
  ["M9", 305.910, 44.400],
  ["M9", 305.910, 48.400],
  ["M9", 305.910, 52.400],
  ["M9", 305.910, 56.400],
  ["M9", 300.510, 44.400],
  ["M9", 300.510, 48.400],
  ["M9", 300.510, 52.400],
  ["M9", 300.510, 56.400],
  ["M9", 295.155, 44.400],
  ["M9", 295.155, 48.400],
  ["M9", 295.155, 52.400],
  ["M9", 295.155, 56.400],
  ["M9", 359.910, 44.400],
  ["M9", 359.910, 48.400],
  ["M9", 359.910, 52.400],
  ["M9", 359.910, 56.400],
  ["M9", 354.510, 44.400],
  ["M9", 354.510, 48.400],
  ["M9", 354.510, 52.400],
  ["M9", 354.510, 56.400],
  ["M9", 349.110, 44.400],
  ["M9", 349.110, 48.400],
  ["M9", 349.110, 52.400],
  ["M9", 349.110, 56.400],
  ["M9", 57.510, 94.800],
  ["M9", 57.510, 98.800],
  ["M9", 57.510, 102.800],
  ["M9", 57.510, 106.800],
  ["M9", 52.110, 94.800],
  ["M9", 52.110, 98.800],
  ["M9", 52.110, 102.800],
  ["M9", 52.110, 106.800],
  ["M9", 46.710, 94.800],
  ["M9", 46.710, 98.800],
  ["M9", 46.710, 102.800],
  ["M9", 46.710, 106.800],
  ["M9", 106.110, 94.800],
  ["M9", 106.110, 98.800],
  ["M9", 106.110, 102.800],
  ["M9", 106.110, 106.800],
  ["M9", 100.710, 94.800],
  ["M9", 100.710, 98.800],
  ["M9", 100.710, 102.800],
  ["M9", 100.710, 106.800],
  ["M9", 95.310, 94.800],
  ["M9", 95.310, 98.800],
  ["M9", 95.310, 102.800],
  ["M9", 95.310, 106.800],
  ["M9", 154.710, 94.800],
  ["M9", 154.710, 98.800],
  ["M9", 154.710, 102.800],
  ["M9", 154.710, 106.800],
  ["M9", 149.310, 94.800],
  ["M9", 149.310, 98.800],
  ["M9", 149.310, 102.800],
  ["M9", 149.310, 106.800],
  ["M9", 143.955, 94.800],
  ["M9", 143.955, 98.800],
  ["M9", 143.955, 102.800],
  ["M9", 143.955, 106.800],
  ["M9", 208.710, 94.800],
  ["M9", 208.710, 98.800],
  ["M9", 208.710, 102.800],
  ["M9", 208.710, 106.800],
  ["M9", 203.310, 94.800],
  ["M9", 203.310, 98.800],
  ["M9", 203.310, 102.800],
  ["M9", 203.310, 106.800],
  ["M9", 197.910, 94.800],
  ["M9", 197.910, 98.800],
  ["M9", 197.910, 102.800],
  ["M9", 197.910, 106.800],
  ["M9", 257.310, 94.800],
  ["M9", 257.310, 98.800],
  ["M9", 257.310, 102.800],
  ["M9", 257.310, 106.800],
  ["M9", 251.910, 94.800],
  ["M9", 251.910, 98.800],
  ["M9", 251.910, 102.800],
  ["M9", 251.910, 106.800],
  ["M9", 246.510, 94.800],
  ["M9", 246.510, 98.800],
  ["M9", 246.510, 102.800],
  ["M9", 246.510, 106.800],
  ["M9", 305.910, 94.800],
  ["M9", 305.910, 98.800],
  ["M9", 305.910, 102.800],
  ["M9", 305.910, 106.800],
  ["M9", 300.510, 94.800],
  ["M9", 300.510, 98.800],
  ["M9", 300.510, 102.800],
  ["M9", 300.510, 106.800],
  ["M9", 295.155, 94.800],
  ["M9", 295.155, 98.800],
  ["M9", 295.155, 102.800],
  ["M9", 295.155, 106.800],
  ["M9", 359.910, 94.800],
  ["M9", 359.910, 98.800],
  ["M9", 359.910, 102.800],
  ["M9", 359.910, 106.800],
  ["M9", 354.510, 94.800],
  ["M9", 354.510, 98.800],
  ["M9", 354.510, 102.800],
  ["M9", 354.510, 106.800],
  ["M9", 349.110, 94.800],
  ["M9", 349.110, 98.800],
  ["M9", 349.110, 102.800],
  ["M9", 349.110, 106.800],
  ["M9", 57.510, 145.200],
  ["M9", 57.510, 149.200],
  ["M9", 57.510, 153.200],
  ["M9", 57.510, 157.200],
  ["M9", 52.110, 145.200],
  ["M9", 52.110, 149.200],
  ["M9", 52.110, 153.200],
  ["M9", 52.110, 157.200],
  ["M9", 46.710, 145.200],
  ["M9", 46.710, 149.200],
  ["M9", 46.710, 153.200],
  ["M9", 46.710, 157.200],
  ["M9", 106.110, 145.200],
  ["M9", 106.110, 149.200],
  ["M9", 106.110, 153.200],
  ["M9", 106.110, 157.200],
  ["M9", 100.710, 145.200],
  ["M9", 100.710, 149.200],
  ["M9", 100.710, 153.200],
  ["M9", 100.710, 157.200],
  ["M9", 95.310, 145.200],
  ["M9", 95.310, 149.200],
  ["M9", 95.310, 153.200],
  ["M9", 95.310, 157.200],
  ["M9", 154.710, 145.200],
  ["M9", 154.710, 149.200],
  ["M9", 154.710, 153.200],
  ["M9", 154.710, 157.200],
  ["M9", 149.310, 145.200],
  ["M9", 149.310, 149.200],
  ["M9", 149.310, 153.200],
  ["M9", 149.310, 157.200],
  ["M9", 143.955, 145.200],
  ["M9", 143.955, 149.200],
  ["M9", 143.955, 153.200],
  ["M9", 143.955, 157.200],
  ["M9", 208.710, 145.200],
  ["M9", 208.710, 149.200],
  ["M9", 208.710, 153.200],
  ["M9", 208.710, 157.200],
  ["M9", 203.310, 145.200],
  ["M9", 203.310, 149.200],
  ["M9", 203.310, 153.200],
  ["M9", 203.310, 157.200],
  ["M9", 197.910, 145.200],
  ["M9", 197.910, 149.200],
  ["M9", 197.910, 153.200],
  ["M9", 197.910, 157.200],
  ["M9", 257.310, 145.200],
  ["M9", 257.310, 149.200],
  ["M9", 257.310, 153.200],
  ["M9", 257.310, 157.200],
  ["M9", 251.910, 145.200],
  ["M9", 251.910, 149.200],
  ["M9", 251.910, 153.200],
  ["M9", 251.910, 157.200],
  ["M9", 246.510, 145.200],
  ["M9", 246.510, 149.200],
  ["M9", 246.510, 153.200],
  ["M9", 246.510, 157.200],
  ["M9", 305.910, 145.200],
  ["M9", 305.910, 149.200],
  ["M9", 305.910, 153.200],
  ["M9", 305.910, 157.200],
  ["M9", 300.510, 145.200],
  ["M9", 300.510, 149.200],
  ["M9", 300.510, 153.200],
  ["M9", 300.510, 157.200],
  ["M9", 295.155, 145.200],
  ["M9", 295.155, 149.200],
  ["M9", 295.155, 153.200],
  ["M9", 295.155, 157.200],
  ["M9", 359.910, 145.200],
  ["M9", 359.910, 149.200],
  ["M9", 359.910, 153.200],
  ["M9", 359.910, 157.200],
  ["M9", 354.510, 145.200],
  ["M9", 354.510, 149.200],
  ["M9", 354.510, 153.200],
  ["M9", 354.510, 157.200],
  ["M9", 349.110, 145.200],
  ["M9", 349.110, 149.200],
  ["M9", 349.110, 153.200],
  ["M9", 349.110, 157.200],
  ["M9", 57.510, 195.600],
  ["M9", 57.510, 199.600],
  ["M9", 57.510, 203.600],
  ["M9", 57.510, 207.600],
  ["M9", 52.110, 195.600],
  ["M9", 52.110, 199.600],
  ["M9", 52.110, 203.600],
  ["M9", 52.110, 207.600],
  ["M9", 46.710, 195.600],
  ["M9", 46.710, 199.600],
  ["M9", 46.710, 203.600],
  ["M9", 46.710, 207.600],
  ["M9", 106.110, 195.600],
  ["M9", 106.110, 199.600],
  ["M9", 106.110, 203.600],
  ["M9", 106.110, 207.600],
  ["M9", 100.710, 195.600],
  ["M9", 100.710, 199.600],
  ["M9", 100.710, 203.600],
  ["M9", 100.710, 207.600],
  ["M9", 95.310, 195.600],
  ["M9", 95.310, 199.600],
  ["M9", 95.310, 203.600],
  ["M9", 95.310, 207.600],
  ["M9", 154.710, 195.600],
  ["M9", 154.710, 199.600],
  ["M9", 154.710, 203.600],
  ["M9", 154.710, 207.600],
  ["M9", 149.310, 195.600],
  ["M9", 149.310, 199.600],
  ["M9", 149.310, 203.600],
  ["M9", 149.310, 207.600],
  ["M9", 143.955, 195.600],
  ["M9", 143.955, 199.600],
  ["M9", 143.955, 203.600],
  ["M9", 143.955, 207.600],
  ["M9", 208.710, 195.600],
  ["M9", 208.710, 199.600],
  ["M9", 208.710, 203.600],
  ["M9", 208.710, 207.600],
  ["M9", 203.310, 195.600],
  ["M9", 203.310, 199.600],
  ["M9", 203.310, 203.600],
  ["M9", 203.310, 207.600],
  ["M9", 197.910, 195.600],
  ["M9", 197.910, 199.600],
  ["M9", 197.910, 203.600],
  ["M9", 197.910, 207.600],
  ["M9", 257.310, 195.600],
  ["M9", 257.310, 199.600],
  ["M9", 257.310, 203.600],
  ["M9", 257.310, 207.600],
  ["M9", 251.910, 195.600],
  ["M9", 251.910, 199.600],
  ["M9", 251.910, 203.600],
  ["M9", 251.910, 207.600],
  ["M9", 246.510, 195.600],
  ["M9", 246.510, 199.600],
  ["M9", 246.510, 203.600],
  ["M9", 246.510, 207.600],
  ["M9", 305.910, 195.600],
  ["M9", 305.910, 199.600],
  ["M9", 305.910, 203.600],
  ["M9", 305.910, 207.600],
  ["M9", 300.510, 195.600],
  ["M9", 300.510, 199.600],
  ["M9", 300.510, 203.600],
  ["M9", 300.510, 207.600],
  ["M9", 295.155, 195.600],
  ["M9", 295.155, 199.600],
  ["M9", 295.155, 203.600],
  ["M9", 295.155, 207.600],
  ["M9", 359.910, 195.600],
  ["M9", 359.910, 199.600],
  ["M9", 359.910, 203.600],
  ["M9", 359.910, 207.600],
  ["M9", 354.510, 195.600],
  ["M9", 354.510, 199.600],
  ["M9", 354.510, 203.600],
  ["M9", 354.510, 207.600],
  ["M9", 349.110, 195.600],
  ["M9", 349.110, 199.600],
  ["M9", 349.110, 203.600],
  ["M9", 349.110, 207.600],
  ["M9", 57.510, 246.000],
  ["M9", 57.510, 250.000],
  ["M9", 57.510, 254.000],
  ["M9", 57.510, 258.000],
  ["M9", 52.110, 246.000],
  ["M9", 52.110, 250.000],
  ["M9", 52.110, 254.000],
  ["M9", 52.110, 258.000],
  ["M9", 46.710, 246.000],
  ["M9", 46.710, 250.000],
  ["M9", 46.710, 254.000],
  ["M9", 46.710, 258.000],
  ["M9", 106.110, 246.000],
  ["M9", 106.110, 250.000],
  ["M9", 106.110, 254.000],
  ["M9", 106.110, 258.000],
  ["M9", 100.710, 246.000],
  ["M9", 100.710, 250.000],
  ["M9", 100.710, 254.000],
  ["M9", 100.710, 258.000],
  ["M9", 95.310, 246.000],
  ["M9", 95.310, 250.000],
  ["M9", 95.310, 254.000],
  ["M9", 95.310, 258.000],
  ["M9", 154.710, 246.000],
  ["M9", 154.710, 250.000],
  ["M9", 154.710, 254.000],
  ["M9", 154.710, 258.000],
  ["M9", 149.310, 246.000],
  ["M9", 149.310, 250.000],
  ["M9", 149.310, 254.000],
  ["M9", 149.310, 258.000],
  ["M9", 143.955, 246.000],
  ["M9", 143.955, 250.000],
  ["M9", 143.955, 254.000],
  ["M9", 143.955, 258.000],
  ["M9", 208.710, 246.000],
  ["M9", 208.710, 250.000],
  ["M9", 208.710, 254.000],
  ["M9", 208.710, 258.000],
  ["M9", 203.310, 246.000],
  ["M9", 203.310, 250.000],
  ["M9", 203.310, 254.000],
  ["M9", 203.310, 258.000],
  ["M9", 197.910, 246.000],
  ["M9", 197.910, 250.000],
  ["M9", 197.910, 254.000],
  ["M9", 197.910, 258.000],
  ["M9", 257.310, 246.000],
  ["M9", 257.310, 250.000],
  ["M9", 257.310, 254.000],
  ["M9", 257.310, 258.000],
  ["M9", 251.910, 246.000],
  ["M9", 251.910, 250.000],
  ["M9", 251.910, 254.000],
  ["M9", 251.910, 258.000],
  ["M9", 246.510, 246.000],
  ["M9", 246.510, 250.000],
  ["M9", 246.510, 254.000],
  ["M9", 246.510, 258.000],
  ["M9", 305.910, 246.000],
  ["M9", 305.910, 250.000],
  ["M9", 305.910, 254.000],
  ["M9", 305.910, 258.000],
  ["M9", 300.510, 246.000],
  ["M9", 300.510, 250.000],
  ["M9", 300.510, 254.000],
  ["M9", 300.510, 258.000],
  ["M9", 295.155, 246.000],
  ["M9", 295.155, 250.000],
  ["M9", 295.155, 254.000],
  ["M9", 295.155, 258.000],
  ["M9", 359.910, 246.000],
  ["M9", 359.910, 250.000],
  ["M9", 359.910, 254.000],
  ["M9", 359.910, 258.000],
  ["M9", 354.510, 246.000],
  ["M9", 354.510, 250.000],
  ["M9", 354.510, 254.000],
  ["M9", 354.510, 258.000],
  ["M9", 349.110, 246.000],
  ["M9", 349.110, 250.000],
  ["M9", 349.110, 254.000],
  ["M9", 349.110, 258.000]
]
# <<< end of generated feed points

[[fault]]
name    = "spares_region_removed"
build   = "python3 scripts/plant_spares.py remove --netlist build/callao_ime/final/final.v build/callao_ime/final/final.v build/callao_ime/final/final.def build/callao_ime/final/final.def"
command = "make --no-print-directory check-spares-callao_ime"
says    = "SPARES FAIL callao_ime: reach"
needs   = ["build/callao_ime/final/final.def", "build/callao_ime/final/final.v",
           "build/sad_tile/views/sad_tile.lef"]

[[fault]]
name    = "coupling_slowest_flavour"
build   = "make --no-print-directory check-coupling-callao_ime-plant"
command = "make --no-print-directory check-coupling-callao_ime"
says    = "COUPLING FAIL SS: coupled setup"
needs   = ["build/callao_ime/final/final.odb"]

[[fault]]
name    = "scan_in_head_enabled"
build   = "python3 scripts/scan_in_proof.py plant build/callao_ime/final/final.v build/callao_ime/final/final.v"
command = "make --no-print-directory check-scan-in-callao_ime"
says    = "SCAN-IN FAIL"
needs   = ["build/callao_ime/final/final.v", "build/sad_tile/views/sad_tile_slow.lib"]
