# Bad case: written by flow/scripts/handoff_sdc.tcl from ports.v and ports.sdc at FF,
# then the -max input delay of in_valid was raised by 1 ps by hand.
# handoff_case constraints, func mode, FF corner, in ps and fF
# Port delays are numbers for the routed layout at FF only.
###############################################################################
# Created by write_sdc
###############################################################################
current_design handoff_case
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 909.000000 [get_ports {clk}]
set_clock_uncertainty -setup 27.000000 core_clk
set_clock_uncertainty -hold 8.000000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 36.406738 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {in_data}]
set_input_delay 341.246456 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {in_data}]
set_input_delay 36.406738 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {in_valid}]
set_input_delay 342.246456 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {in_valid}]
set_output_delay -36.406738 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {out_data}]
set_output_delay 258.753544 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {out_data}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 4.000000 [get_ports {out_data}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {in_data}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {in_valid}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################
