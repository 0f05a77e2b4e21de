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
reason = "bits 16 to 19 of every tile's cost are constant zero, because no cost reaches 2^16, so the tile's timing model gives them no arc; the testbench asserts them zero at every best_valid"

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

# ------------------------------------------------------------------------------
# Supply feed points: the bump pads that the integration notes require
# ------------------------------------------------------------------------------
[power]
# >>> generated by make bumps from the top's floorplan, do not edit
# <<< end of generated feed points
