# Engine shift constraints with scan_en held at its port

# Hold the scan_en port at 1, as the shift file did before, so that the
# clock gates lose their CLK to GCLK arcs in the kit's Liberty
source [file join [file dirname [file normalize [info script]]] ../../../constraints/btc_engine_shift.sdc]
set_case_analysis 1 [get_ports scan_en]
