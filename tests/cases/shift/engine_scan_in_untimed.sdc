# Engine shift constraints with scan_in left untimed

# Drop the input delays of scan_in after the committed file. Before the
# clock tree the delays have no reference pin, so they can be unset.
source [file join [file dirname [file normalize [info script]]] ../../../constraints/btc_engine_shift.sdc]
unset_input_delay -clock core_clk [get_ports {scan_in[*]}]
