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
          "u_cfg_regs.infinity_*", "_19431_", "_19432_", "_19433_", "_19439_", "_19446_", "_19447_",
          "_19448_", "_19450_", "_19451_", "_19452_", "_19453_", "_19454_", "_19455_", "_19456_",
          "_19457_", "_19458_", "_19459_", "_19460_", "_19461_", "_19462_", "_19464_", "_19465_",
          "_19466_", "_19467_", "_19468_", "_19469_", "_19470_", "_19471_", "_19472_", "_19473_",
          "_19474_", "_19476_", "_19478_", "_19481_", "_19482_", "_19486_", "_19487_", "_19490_",
          "_19491_", "_19493_", "_19497_", "_19498_", "_19502_", "_19503_", "_19506_", "_19508_",
          "_19512_", "_19513_", "_19514_", "_19515_", "_19517_", "_19520_", "_19522_", "_19526_",
          "_19527_", "_19530_", "_19532_", "_19536_", "_19537_", "_19540_", "_19542_", "_19545_",
          "_19547_", "_19549_", "_19550_", "_19551_", "_19555_", "_19556_", "_19560_", "_19561_",
          "_19565_", "_19566_", "_19569_", "_19571_", "_19575_", "_19576_", "_19579_", "_19581_",
          "_19584_", "_19586_", "_19589_", "_19591_", "_19595_", "_19596_", "_19599_", "_19601_",
          "_19605_", "_19606_", "_19609_", "_19611_", "_19615_", "_19616_", "hold20142", "hold21524",
          "hold21541", "rebuffer10350", "rebuffer10353", "rebuffer10354", "rebuffer10355",
          "rebuffer10356", "rebuffer10357", "rebuffer11072", "rebuffer16528", "rebuffer16529",
          "rebuffer17322", "rebuffer3341", "rebuffer3342", "rebuffer6542", "rebuffer6545"]
reason = "the ECO adds 41 scan flops on leaf nets of the clock tree, and sweeps the gates of the old read data and response cones, with the repair buffers behind them, that nothing reads once the changed registers take their new cones"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Cells added: at most twice the 305 cells that the patched synthesis adds
# over the release (specification section 11.3).
[[goal]]
figure = "cells_added"
max    = 610

[[goal]]
figure = "cells_moved"
max    = 0
