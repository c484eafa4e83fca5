# ------------------------------------------------------------------------------
# wgrad_top.toml
# Sign-off configuration of the engine's top level
# ------------------------------------------------------------------------------

include = "signoff/wgrad_top.limits.toml"
design  = "design.json"

[files]
synth = "build/wgrad_top/synth.v"
def   = "build/wgrad_top/final.def"
gds   = "build/wgrad_top/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wgrad_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wgrad_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "wgrad_tile"
lef  = "build/wgrad_tile/wgrad_tile.lef"
gds  = "build/wgrad_tile/final.gds"
lib  = { slow = "build/wgrad_tile/wgrad_tile_ss.lib", typical = "build/wgrad_tile/wgrad_tile_tt.lib", fast = "build/wgrad_tile/wgrad_tile_ff.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-stage synchronizer on clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "in scan shift the synchronizer flops are chain stages and the reset pins are held inactive by the tester"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location in layout"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are word aligned, so the two low address bits are ignored"
