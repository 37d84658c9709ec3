# Engine shift constraints with a line that matches no port

# Give a delay to a fifth chain output, which the engine does not have
source [file join [file dirname [file normalize [info script]]] ../../../constraints/btc_engine_shift.sdc]
set_output_delay -clock core_clk -max 2500 [get_ports {scan_out[4]}]
