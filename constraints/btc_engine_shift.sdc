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
if {![info exists ::env(BTC_VIEW_SDC)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# Mode
# Hold scan shift on at the scan flops' SE pins, not at the scan_en port. The
# kit's clock gates condition their CLK to GCLK arc on ENA or SE, and OpenSTA
# disables that arc once SE is a constant, so a case value on the port stops
# every gated clock and leaves scan_in, scan_out and most functional ports
# without a timed path (unless the timer reads a Liberty mended as sign-off's).
# scan_en stays free into the clock gates, where it is timed.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set scan_enables {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"]] {
        if {[get_property $pin lib_pin_name] eq "SE"} {
            lappend scan_enables $pin
        }
    }
    # Hold every scan flop on SI while shifting
    set_case_analysis 1 $scan_enables
}

# Scan ports
# They have a quarter of the 10 ns shift period, the top's scan budget.
# scan_en changes only between shift and capture, and gets the same budget
# into the clock gates.
set outside [at_mean_arrival core_clk]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 2500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2500 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Functional ports
# While shifting, every port register takes SI, so the paths at their D pins
# carry no data. They keep the functional budgets of 300 ps, which the shift
# period meets easily, so they need no exception.
set functional_inputs [get_ports {rst_n ld_valid ld_addr[*] ld_data[*] ld_level ld_bank dec_rd_en dec_rd_addr[*] dec_release cfg_valid cfg_bank cfg_addr[*] cfg_data[*]}]
set functional_outputs [get_ports {ld_ready dec_rd_data[*] dec_valid st_busy st_half[*]}]
set_input_delay {*}$outside -max 300 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 300 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
