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

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement"
