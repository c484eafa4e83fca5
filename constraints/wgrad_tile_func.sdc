# ------------------------------------------------------------------------------
# wgrad_tile_func.sdc
# MAC tile constraints, functional mode
# ------------------------------------------------------------------------------

# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in functional mode: the flops take D, and every clock gate
# follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Abutted edges, north pins
# ------------------------------------------------------------------------------

# Inputs come straight from a neighbour's register and outputs leave from
# this tile's registers, so every port but clk gets the same budget.
set tile_inputs  [all_inputs -no_clocks]
set tile_outputs [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 $tile_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# A path between abutted tiles takes the sending tile's 398 ps inside share
# and the receiving tile's 358 ps, which with the 30 ps adjacent-tile skew
# leave 22 ps of the 808 ps for the channel. Outputs hold 33 ps past the mean
# edge, so a neighbour 30 ps late still sees its input change after its edge.
set_input_delay  {*}$outside -max 450 $tile_inputs
set_input_delay  {*}$outside -min 0   $tile_inputs
set_output_delay {*}$outside -max 410 $tile_outputs
set_output_delay {*}$outside -min -25 $tile_outputs
