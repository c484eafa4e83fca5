# ------------------------------------------------------------------------------
# case.sdc
# Hand-off SDC case: the data input without a delay
# ------------------------------------------------------------------------------

create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports d]
set_load 10 [get_ports q]
set_output_delay -clock clk -max 250 [get_ports q]
set_output_delay -clock clk -min 0 [get_ports q]
