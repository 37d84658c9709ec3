# Constraints of the port-register case, in the engine's form
# Without SIGNOFF_MODE these are the flow's (scan_en free); with it set to
# func scan_en is held at 0, and with shift the flops' SE pins at 1.
create_clock -name core_clk -period 909 [get_ports clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay -clock core_clk -max 300 $data_inputs
set_input_delay -clock core_clk -min 0 $data_inputs
set_output_delay -clock core_clk -max 300 [all_outputs]
set_output_delay -clock core_clk -min 0 [all_outputs]
if {[info exists ::env(SIGNOFF_MODE)]} {
    if {$::env(SIGNOFF_MODE) eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    } else {
        set_case_analysis 1 [get_pins -of_objects [get_cells u_*] -filter "lib_pin_name == SE"]
    }
}
