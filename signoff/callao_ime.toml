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
from   = ["u_tile*.best_cost"]
to     = ["u_merge.capture_q"]
reason = "bits 16 to 19 of every tile's cost are constant zero, because no cost reaches 2^16, so the tile's timing model gives them no arc; the other bits are timed on clk"
