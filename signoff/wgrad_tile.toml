# ------------------------------------------------------------------------------
# wgrad_tile.toml
# Sign-off configuration of the MAC tile
# ------------------------------------------------------------------------------

include = "signoff/wgrad_tile.limits.toml"
design  = "designs/wgrad_tile.json"

[files]
synth = "build/wgrad_tile/synth.v"
def   = "build/wgrad_tile/final.def"
gds   = "build/wgrad_tile/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wgrad_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wgrad_tile_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# abutted edges: a neighbour's register on one side, 12 um of channel
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [-0.025, 0.41]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location in layout"

# ------------------------------------------------------------------------------
# Memories of the top, for the bench that tests the tile where it stands
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Tile bench
# ------------------------------------------------------------------------------

# The top's bench leaves tile 7's act_out_load open, so the tile has a bench
# of its own ports. An extra bench counts for coverage and mutants, but not
# at a release.
[[extra_bench]]
top       = "wgrad_tile_tb"
files     = ["model/wgrad_model_pkg.sv", "tb/wgrad_tile_tb.sv"]
plusargs  = ["+test=segments +seed=1", "+test=segments +seed=2", "+test=resets +seed=1", "+test=resets +seed=2"]
timescale = "1ns/1ps"
