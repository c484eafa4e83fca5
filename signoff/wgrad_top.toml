# ------------------------------------------------------------------------------
# wgrad_top.toml
# Sign-off configuration of the engine's top level
# ------------------------------------------------------------------------------

include = ["signoff/wgrad_top.limits.toml", "signoff/wgrad_top.common.toml"]
design  = "design.json"

[files]
synth = "build/wgrad_top/synth.v"
def   = "build/wgrad_top/final.def"
gds   = "build/wgrad_top/final.gds"
