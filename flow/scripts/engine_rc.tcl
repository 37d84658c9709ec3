# Engine wire parasitics

# Read the platform's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
