# ------------------------------------------------------------------------------
# wgrad_top_eco.toml
# Sign-off configuration of the top with the INF_COUNT ECO
# ------------------------------------------------------------------------------

include = ["signoff/wgrad_top.limits.toml", "signoff/wgrad_top.common.toml"]
design  = "eco/design.json"

[files]
synth = "build/eco/synth.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The start is the released top's final DEF, which the layout tool wrote from
# its final database, since the sign-off tools cannot read that database.
# The except list is written by scripts/eco_frozen.py from the netlist
# stage's report: the new scan flops, which join leaf nets of the clock tree,
# and the start cells that the sweep removed (gates of the old read data and
# response cones and the repair buffers behind them). Fill and decaps that
# give way are not judged here, and the ECO stages list them.
[frozen]
start  = "build/wgrad_top/final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_block_buffer.column_infinity*", "u_block_buffer.infinity_*", "u_infinity_pipe.stage*",
          "u_cfg_regs.infinity_*", "_19439_", "hold20142", "hold21524"]
reason = "the ECO adds 41 scan flops on leaf nets of the clock tree; the read data and response registers keep their old cones behind a selector, and only the old gate of axi_bresp[1] and the hold buffers behind it, which nothing reads once that register takes its new cone, are swept"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Cells added: at most twice the 200 cells that the patched synthesis adds
# over the released top (specification section 11.3).
[[goal]]
figure = "cells_added"
max    = 400

[[goal]]
figure = "cells_moved"
max    = 0
