# ------------------------------------------------------------------------------
# case.sdc
# Constraints of the flat timing case
# ------------------------------------------------------------------------------

create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [all_clocks]

set_input_delay  -clock clk 100 [get_ports data_in]
set_output_delay -clock clk 100 [get_ports data_out]
