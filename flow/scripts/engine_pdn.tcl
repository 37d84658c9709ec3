# Engine power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# M1 and M2 follow the rails, M5 straps run north and M6 straps east; the
# M6 straps are the block's supply pins, where the top lands its M7.
define_pdn_grid -name engine -voltage_domains CORE -pins M6
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}

# Join the memories' M4 supply pins through the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid memories -layers {M4 M5}

# Strap the decision register file densely on M5
# Its 3 mW, the specification's estimate for a two-port and the figure that
# sign-off gives it, enter the grid through M4 pin stripes only 0.096 um
# wide, and on the core pitch of 5.4 um they alone dropped 1.67% (engine-08).
# Straps at 0.54 um bring the drop at the macro to about 0.3%.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
