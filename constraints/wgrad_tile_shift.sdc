# ------------------------------------------------------------------------------
# wgrad_tile_shift.sdc
# MAC tile constraints, scan shift mode
# ------------------------------------------------------------------------------

# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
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

# scan_en is not held. It is timed as data, with the other inputs' budget, to
# every scan flop's SE pin and every clock gate's test enable, so both its
# values are timed: SI and the open gates while it is high, D and the gates'
# own enables while it is low. Held at 1 it would also stop the clock in the
# timer, which passes no rising edge through a gate whose test enable is
# constant high.

# ------------------------------------------------------------------------------
# Abutted edges, north pins
# ------------------------------------------------------------------------------

set tile_inputs  [all_inputs -no_clocks]
set tile_outputs [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 $tile_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 4000 $tile_inputs
set_input_delay  {*}$outside -min 0    $tile_inputs
set_output_delay {*}$outside -max 4000 $tile_outputs
set_output_delay {*}$outside -min 0    $tile_outputs
