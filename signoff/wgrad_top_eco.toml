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
# The except list names the 41 new scan flops, which join leaf nets of the
# clock tree, and the 106 start cells that the sweep removed: 94 gates of
# the old read data and response cones and 12 repair buffers behind them.
# Fill and decaps that give way are not judged here, and the ECO stages list
# them.
[frozen]
start  = "build/wgrad_top/final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_block_buffer.column_infinity*", "u_block_buffer.infinity_*", "u_infinity_pipe.stage*", "u_cfg_regs.infinity_*",
          "hold22292", "hold23207", "hold23228", "rebuffer1258",
          "rebuffer1260", "rebuffer3295", "rebuffer3296", "rebuffer6622",
          "rebuffer10448", "rebuffer10449", "rebuffer10450", "rebuffer10451",
          "_19295_", "_19296_", "_19297_", "_19303_", "_19304_", "_19309_",
          "_19311_", "_19312_", "_19313_", "_19315_", "_19316_", "_19317_",
          "_19318_", "_19319_", "_19320_", "_19321_", "_19322_", "_19323_",
          "_19324_", "_19325_", "_19326_", "_19327_", "_19329_", "_19330_",
          "_19331_", "_19332_", "_19333_", "_19334_", "_19335_", "_19336_",
          "_19337_", "_19338_", "_19339_", "_19341_", "_19343_", "_19346_",
          "_19347_", "_19351_", "_19352_", "_19355_", "_19356_", "_19358_",
          "_19362_", "_19363_", "_19367_", "_19368_", "_19371_", "_19373_",
          "_19377_", "_19378_", "_19379_", "_19380_", "_19382_", "_19385_",
          "_19387_", "_19391_", "_19392_", "_19395_", "_19397_", "_19401_",
          "_19402_", "_19405_", "_19407_", "_19410_", "_19412_", "_19414_",
          "_19415_", "_19416_", "_19420_", "_19421_", "_19425_", "_19426_",
          "_19430_", "_19431_", "_19434_", "_19436_", "_19440_", "_19441_",
          "_19444_", "_19446_", "_19449_", "_19451_", "_19454_", "_19456_",
          "_19460_", "_19461_", "_19464_", "_19466_", "_19470_", "_19471_",
          "_19474_", "_19476_", "_19480_", "_19481_"]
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
