# Top constraints, scan shift mode
# Units are ps and fF. Sign-off only: the flow closes shift paths with the
# functional file, in which scan_en is free.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name fabric_clk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views exist at one typical corner only, so they get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Mode
# Hold scan shift on at the scan flops' SE pins, not at the scan_en port. The
# kit's clock gates condition their CLK to GCLK arc on ENA or SE, and OpenSTA
# disables that arc once SE is a constant, so a case value on the port stops
# every gated clock and leaves the scan ports without a timed path (unless
# the timer reads a Liberty mended as sign-off's). scan_en stays free into
# the clock gates and the engines' scan_en pins, where it is timed. In a flat
# reading the pattern also takes the engines' scan flops.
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

# Functional ports
# While shifting, every port register takes SI, so the paths at their D pins
# carry no data. The sample, bit and AHB-Lite ports keep their functional
# budgets, which the shift period meets easily, so they need no exception.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 320 [get_ports {smp_valid smp_sof smp_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {smp_valid smp_sof smp_data[*]}]
set_output_delay {*}$core_outside -max 320 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports smp_ready]

# Bit port
set_input_delay {*}$core_outside -max 400 [get_ports bit_ready]
set_input_delay {*}$core_outside -min 0 [get_ports bit_ready]
set_output_delay {*}$core_outside -max 400 [get_ports {bit_valid bit_sof bit_last bit_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {bit_valid bit_sof bit_last bit_data[*]}]

# Scan ports, chains 0 to 17 on the core clock and chain 18 on the fabric clock
# They have a quarter of the 10 ns shift period. scan_en changes only between
# shift and capture, and gets the same budget against both clocks (below).
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}$core_outside -max 2500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# AHB-Lite, the fabric reset and the fabric's scan ports
# hresetn is deasserted synchronously to hclk, so it is timed as an AHB input;
# the core takes its copy from a fabric register, not from the pin.
set fabric_outside [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -max 1250 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 1250 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 2500 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 2500 [get_ports {scan_in[18]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$fabric_outside -max 2500 [get_ports {scan_out[18]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[18]}]

# Core reset pin
# rst_n is asynchronous and only feeds two-flop synchronizers, one on each
# clock. The zero input delay only gives the timer a start for the bound,
# which keeps its wire short; hold has no meaning for it.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock-domain crossings
# Every path between the two clocks is a qualified crossing (held data under a
# synchronized request or acknowledge) or a synchronizer's first stage, so it
# needs a bounded delay and no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# scan_en in both clock domains
# scan_en reaches the clock gates of both domains and the engines, and is
# timed against each clock into that clock's own domain by its input delay on
# that clock. Its launch on the other clock is the same pin change seen
# against the wrong edge, so that setup check is cut. A bound of one shift
# period would read the same, but the specification caps every max delay at
# one core clock period. The hold checks between the clocks are already cut.
set_false_path -setup -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]
set_false_path -setup -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
