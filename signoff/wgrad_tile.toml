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
