# ------------------------------------------------------------------------------
# wgrad_top_shift.sdc
# Engine top-level constraints, scan shift mode
# ------------------------------------------------------------------------------

# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# No cfg_clk in shift mode. test_mode holds the divider's clock gate open, so
# the configuration registers take every edge of clk, and clk itself reaches
# them through the gate. A divide-by-1 generated clock would add nothing.

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have typical views only. Their clock-to-output and their setup and
# hold requirements take the highest TT to SS ratio of the kit's cells at
# their pins, with the 5% on-chip variation (1.53), and the early
# clock-to-output the lowest TT to FF ratio (0.70). A check's -late factor
# scales the setup requirement and its -early factor the hold requirement, so
# both are raised. The factors hold at every corner, because the flow loads SS
# and FF in one session and a derate has no corner.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.70 -cell_delay $sram_cells
set_timing_derate -late  1.53 -cell_delay $sram_cells
set_timing_derate -early 1.53 -cell_check $sram_cells
set_timing_derate -late  1.53 -cell_check $sram_cells

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: test_mode holds the divider gate open.
set_case_analysis 1 [get_ports test_mode]

# scan_en is not held. It is timed as data, with the other inputs' budget, to
# every scan flop's SE pin and every bank gate's test enable, in the top and
# in the tiles.

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Every port has 4.0 ns of the 10 ns shift period outside, on clk.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The resets have a budget of their own, below.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set top_inputs   {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n cfg_rst_n}} {
        lappend top_inputs $port
    }
}
set top_outputs [all_outputs]

set_input_delay  {*}$outside -max 4000 $top_inputs
set_input_delay  {*}$outside -min 0    $top_inputs
set_output_delay {*}$outside -max 4000 $top_outputs
set_output_delay {*}$outside -min 0    $top_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and cfg_rst_n are asynchronous at the pins in every mode, and drive
# only the first stages of their synchronizers, which are on clk. Their paths
# have no hold requirement, since a synchronizer takes a change at any time.
# The 833 ps bound counts from the clk edge, and -ignore_clock_latency leaves
# out only the synchronizer's latency, so the register arrival that the input
# delay counts from comes off the bound. Their input delay is therefore 0: the
# 4.0 ns of the other ports would not fit in it.
set_input_delay {*}$outside 0 $reset_inputs
set_max_delay 833 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
