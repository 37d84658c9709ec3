# Hand-off case constraints
# Units are ps and fF. The port budgets count from the mean clock arrival at
# the registers, as in the engine's constraints.

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 300 [get_ports {in_data in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {in_data in_valid}]
set_output_delay {*}$outside -max 300 [get_ports out_data]
set_output_delay {*}$outside -min 0 [get_ports out_data]
