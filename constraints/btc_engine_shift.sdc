# Engine constraints, scan shift mode
# Units are ps and fF. Sign-off only: the flow closes shift paths with the
# functional file, in which scan_en is free.

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 10000 [get_ports clk]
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
    # Hold scan shift on, since this mode times the chains alone
    set_case_analysis 1 [get_ports scan_en]
}

# Port budgets
# Scan ports get a quarter of the shift period; the functional ports keep
# their functional budgets, which are easily met at this period.
set outside [at_mean_arrival core_clk]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set functional_inputs {}
foreach port $data_inputs {
    if {![string match scan_* [get_full_name $port]]} {
        lappend functional_inputs $port
    }
}
set functional_outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend functional_outputs $port
    }
}
set_input_delay {*}$outside -max 2500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2500 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_input_delay {*}$outside -max 300 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 300 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
