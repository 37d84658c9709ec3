# Engine constraints, functional mode
# Units are ps and fF. The flow reads this file with scan_en left free so that
# shift paths get hold repair too; sign-off holds scan_en by case analysis.

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views exist at one typical corner only, so they get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
# Views for the top are written with BTC_VIEW_SDC set, without driving cells,
# because write_timing_model would count the driver into every arc.
set data_inputs [all_inputs -no_clocks]
if {![info exists ::env(BTC_VIEW_SDC)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# Mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Hold scan shift off, since the functional mode never shifts
    set_case_analysis 0 [get_ports scan_en]
}

# Engine port budgets
# Every engine port is registered at both ends, and the top drives and
# samples it within 300 ps of the mean clock arrival at the engine's registers.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 300 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 300 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
