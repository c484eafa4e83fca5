# ------------------------------------------------------------------------------
# wgrad_top_func.sdc
# Engine top-level constraints, functional mode
# ------------------------------------------------------------------------------

# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 833 [get_ports clk]

# ------------------------------------------------------------------------------
# Configuration clock
# ------------------------------------------------------------------------------

set divider_gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *u_clock_reset*u_divider_gate*]
if {[llength $divider_gate] != 1} {
    error "expected one divider clock gate, found [llength $divider_gate]"
}
set divider_output [get_pins -of_objects $divider_gate -filter "direction == output"]

# cfg_clk is clk behind the divider's clock gate, whose enable (cfg_phase)
# toggles every cycle, so its rising edges are edges 1 and 5 of clk. It is
# declared on the gate's output with its source and edges, so that paths
# between the two clocks are timed as synchronous ones (Clock Networks, Global
# Buffers, and Skew Budgets, section "Generated clocks and the phase-locked
# loop").
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} $divider_output

# ------------------------------------------------------------------------------
# Uncertainty and on-chip variation
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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

# Functional mode: test_mode low lets the divider gate follow cfg_phase, and
# scan_en low makes every flop take D and every bank gate follow its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# ------------------------------------------------------------------------------
# West operand and descriptor streams
# ------------------------------------------------------------------------------

set west_inputs  [get_ports -filter "direction == input" w_*]
set west_outputs [get_ports -filter "direction == output" w_*]

set_input_delay  {*}$core_outside -max 333 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 333 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# ------------------------------------------------------------------------------
# East block link
# ------------------------------------------------------------------------------

set east_inputs  [get_ports -filter "direction == input" e_*]
set east_outputs [get_ports -filter "direction == output" e_*]

set_input_delay  {*}$core_outside -max 375 $east_inputs
set_input_delay  {*}$core_outside -min 0   $east_inputs
set_output_delay {*}$core_outside -max 375 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# ------------------------------------------------------------------------------
# AXI4-Lite, on the configuration clock
# ------------------------------------------------------------------------------

set axi_inputs  [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]

set_input_delay  {*}$config_outside -max 917 $axi_inputs
set_input_delay  {*}$config_outside -min 0   $axi_inputs
set_output_delay {*}$config_outside -max 917 $axi_outputs
set_output_delay {*}$config_outside -min 0   $axi_outputs

# ------------------------------------------------------------------------------
# Configuration phase, resets and test
# ------------------------------------------------------------------------------

set other_inputs  [get_ports {rst_n cfg_rst_n test_mode scan_en scan_in*}]
set other_outputs [get_ports {cfg_phase scan_out*}]

set_input_delay  {*}$core_outside -max 333 $other_inputs
set_input_delay  {*}$core_outside -min 0   $other_inputs
set_output_delay {*}$core_outside -max 375 $other_outputs
set_output_delay {*}$core_outside -min 0   $other_outputs

set reset_inputs [get_ports {rst_n cfg_rst_n}]

# rst_n and cfg_rst_n are asynchronous at the pins and drive only the first
# stages of their synchronizers, which are on clk. Their paths have no hold
# requirement, since a synchronizer takes a change at any time. The 833 ps
# bound counts from the clk edge, and -ignore_clock_latency leaves out only
# the synchronizer's latency. The pin's 333 ps input delay and the register
# arrival that it counts from both come off the bound, so the path from the
# pin has 500 ps less that arrival and the setup time.
set_max_delay 833 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
