# ==============================================================================
# sad_tile.toml          Sign-off configuration of the SAD tile
# ==============================================================================
include = "signoff/sad_tile.limits.toml"
design  = "designs/sad_tile.json"

[files]
synth = "build/sad_tile/synth/synth.v"
def   = "build/sad_tile/final/final.def"
gds   = "build/sad_tile/final/sad_tile.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sad_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sad_tile_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, from the spine's wire delays
# ------------------------------------------------------------------------------
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.020, 0.240]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cur_*"
modes = ["func"]
input_ns = [0.020, 0.240]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.020, 0.240]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.020, 0.240]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tile_id*"
modes = ["func"]
input_ns = [0.020, 0.240]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "best_*"
modes = ["func"]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.542]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------------------
# The top's SRAMs, which the tile's bench simulates around it
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["best_cost[16]", "best_cost[17]", "best_cost[18]", "best_cost[19]"]
reason = "the largest cost that any input can form is 33,468, below 2^16, so the saturation to 20 bits never acts and the top four bits are zero"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The top's floorplan rests on the tile's die, core, pins and pin order,
# which stay release 1.0's. The start is cut from the release 1.2 tile by
# make outline-tile-1.2.
[frozen]
start = "signoff/start/sad_tile_1.2.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Targets of release 1.4, against release 1.3 (run 14)
# ------------------------------------------------------------------------------
# Setup at SS and hold at FF (+33.1 and +7.7 ps). The hold floor is the
# repair's own margin of 5 ps.
[[goal]]
figure = "setup_slack_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# Power on the workload at TT (15.9 mW)
[[goal]]
figure = "power_mw"
max    = 17.0

# ------------------------------------------------------------------------------
# Own checks, each failing once on a planted fault
# ------------------------------------------------------------------------------
[[fault]]
name    = "slvt_everywhere"
build   = '''perl -pi -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' build/sad_tile/final/final.v'''
command = "make --no-print-directory check-slvt-sad_tile"
says    = "SLVT FAIL"
needs   = ["build/sad_tile/final/final.v"]

[[fault]]
name    = "scan_cut_chain"
build   = "python3 scripts/scan/plant_fault.py cut build/sad_tile/final/final.v build/sad_tile/cts/chains.txt build/sad_tile/final/final.v 1"
command = "make --no-print-directory check-scan-sad_tile"
says    = "SCAN MISS"
needs   = ["build/sad_tile/final/final.v", "build/sad_tile/cts/chains.txt"]

[[fault]]
name    = "floorplan_flop_fanout"
build   = "python3 scripts/plant_fanout.py build/sad_tile/place/place.def build/sad_tile/place/place.def"
command = "make --no-print-directory check-sad_tile"
says    = "FAIL  fanout"
needs   = ["build/sad_tile/place/place.def", "build/sad_tile/place/chains.txt"]

[[fault]]
name    = "utilization_wide_rows"
build   = '''perl -pi -e 's/^(ROW .* DO )(\d+)/$1.(2 * $2)/e; s/^(DIEAREA \( 0 0 \) \( )(\d+)/$1.(2 * $2)/e' build/sad_tile/final/final.def'''
command = "make --no-print-directory check-utilization"
says    = "UTILIZATION FAIL"
needs   = ["build/sad_tile/final/final.def"]

[[fault]]
name    = "spares_region_removed"
build   = "python3 scripts/plant_spares.py remove --netlist build/sad_tile/final/final.v build/sad_tile/final/final.v build/sad_tile/final/final.def build/sad_tile/final/final.def"
command = "make --no-print-directory check-spares-sad_tile"
says    = "SPARES FAIL sad_tile: reach"
needs   = ["build/sad_tile/final/final.def", "build/sad_tile/final/final.v"]

[[fault]]
name    = "coupling_slowest_flavour"
build   = "make --no-print-directory check-coupling-sad_tile-plant"
command = "make --no-print-directory check-coupling-sad_tile"
says    = "COUPLING FAIL SS: coupled setup"
needs   = ["build/sad_tile/final/final.odb"]

[[fault]]
name    = "scan_in_head_enabled"
build   = "python3 scripts/scan_in_proof.py plant build/sad_tile/final/final.v build/sad_tile/final/final.v"
command = "make --no-print-directory check-scan-in-sad_tile"
says    = "SCAN-IN FAIL"
needs   = ["build/sad_tile/final/final.v"]
