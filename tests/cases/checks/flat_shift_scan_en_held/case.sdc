# ------------------------------------------------------------------------------
# case.sdc
# Shift constraints that hold scan_en at 1
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [all_clocks]

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set_input_delay  -clock clk 4000 [get_ports {enable data_in}]
set_output_delay -clock clk 4000 [get_ports data_out]
