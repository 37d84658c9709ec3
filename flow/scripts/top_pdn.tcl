# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid up to the M9 supply straps
# Every metal from M7 up has 0.4 ohm a square, and with M7 straps every
# 10.8 um, 1.6 um M8 straps every 21.6 um and 1.6 um M9 straps every 50 um
# the drop reached 4.96% at an engine (top-09). A grid-only analysis of the
# floorplan with the same resistances, bumps and powers gave 5.00% for that
# grid, 2.12% with dense M8 and M9, and 1.75% with the M7 straps over the
# engines' M6 pins doubled as well. M8 and M9 carry nothing but the supply,
# so their straps are 1.8 um wide, under the deck's 2 um limit, and 1 um
# apart; every eighth M9 pair lies under the 50 um bump array.
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.0 -pitch 6.25 -offset 10.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the upper vias apart
# pdngen's default via arrays break the V6 and V8 spacing of the deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Land the M7 straps on the engines' M6 supply pins
define_pdn_grid -name engines -voltage_domains CORE -macro -cells btc_engine -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the frame store's M4 supply pins through the M5 straps
define_pdn_grid -name frame_store -voltage_domains CORE -macro -cells fakeram7_256x256 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid frame_store -layers {M4 M5}
