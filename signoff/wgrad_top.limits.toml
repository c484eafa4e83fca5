# ------------------------------------------------------------------------------
# wgrad_top.limits.toml
# Sign-off limits of the engine's top level
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 60000                    # twice the planned 30,000 top-level cells

[limits]
ir_drop_pct = 2.5                # top share of the 3% rail budget

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 4.0 }

[timing]
max_delay_ns = 0.833             # rst_n and cfg_rst_n to their synchronizers

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# configuration clock, core clock divided by two
[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 1.666
uncertainty_ns = [0.008, 0.025]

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
# Port budgets
# ------------------------------------------------------------------------------

# west streams, sorter adjacent
[[timing.port]]
name      = "w_*"
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# east block link, reduction fabric a cluster away
[[timing.port]]
name      = "e_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# AXI4-Lite on the configuration clock
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.917]
output_ns = [0.0, 0.917]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# clock, reset, phase and test ports
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.375]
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
# Workload goals
# ------------------------------------------------------------------------------

# 8C MAC per cycle at C = 8
[[goal]]
figure = "bench_macs_per_cycle"
min    = 64.0

[[goal]]
figure = "bench_array_idle_cycles"
max    = 0

[[goal]]
figure = "bench_segment_latency_cycles"
max    = 27

# ------------------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------------------

# die 539.082 x 193.050 um, from the synthesized top at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 104070.0
