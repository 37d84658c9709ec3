# Top constraints, functional mode
# Units are ps and fF. The flow reads this file with scan_en left free so that
# shift paths get hold repair too; sign-off holds scan_en by case analysis.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 909 [get_ports clk]
create_clock -name fabric_clk -period 2500 [get_ports hclk]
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
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Hold scan shift off, since the functional mode never shifts
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Leave the setup of scan_en to the shift mode in the flow
    # scan_en is held at 0 in the functional mode and settles over whole
    # 10 ns shift cycles, where the shift constraints time it; the flow still
    # repairs hold on every shift path. Sign-off never reads this line.
    set_false_path -setup -from [get_ports scan_en]
}

# Sample port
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
# In this mode the chains only have to meet the core clock with scan_en
# free, so their ports get the budget of the functional ports; the shift
# constraints give them a quarter of the shift period.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}$core_outside -max 300 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 300 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# AHB-Lite and the fabric reset
# hresetn is deasserted synchronously to hclk, so it is timed as an AHB input;
# the core takes its copy from a fabric register, not from the pin.
set fabric_outside [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -max 1250 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 1250 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 300 [get_ports {scan_in[18]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$fabric_outside -max 300 [get_ports {scan_out[18]}]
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
