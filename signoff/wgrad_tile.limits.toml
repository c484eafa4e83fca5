# ------------------------------------------------------------------------------
# wgrad_tile.limits.toml
# Sign-off limits of the MAC tile
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 76000                    # twice the planned 38,000 cells

[limits]
ir_drop_pct = 0.5                # tile share of the 3% rail budget

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# core clock, 1.2 GHz
[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------------------

# die 33.966 x 161.190 um, from the synthesized tile at 68% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 5475.0
