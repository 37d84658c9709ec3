# Engine views for the top

# Load one corner only
# With several corners loaded, the fast model takes the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set name $::env(DESIGN_NAME)
set dir $::env(HANDOFF_DIR)
file mkdir $dir
foreach view $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $view
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the constraints without driving cells and with the tree built
# write_timing_model would count the driver into every arc.
set ::env(BTC_VIEW_SDC) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extract the routed wires
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $dir/${name}_$corner.spef
read_spef $dir/${name}_$corner.spef
puts "Wrote $dir/${name}_$corner.spef"

# Report the corner
report_worst_slack -max
report_worst_slack -min
report_tns

# Write the timing model
source $::env(BTC_ROOT)/flow/scripts/view_model.tcl
btc_write_view $name $corner $dir $::env(SDC_FILE)

# Write the abstract once
if {$corner == "slow"} {
  # Cover the outline up to the top layer and open it at the pins only
  # The obstructions then no longer follow the routing, so every stage
  # writes the LEF that the top's layout holds.
  write_abstract_lef -bloat_occupied_layers $dir/$name.lef
  exec python3 $::env(BTC_ROOT)/flow/scripts/abstract_pins.py $dir/$name.lef \
    --tech $::env(TECH_LEF) --top-layer $::env(MAX_ROUTING_LAYER) >@ stdout 2>@ stderr
  exec python3 $::env(BTC_ROOT)/scripts/check_abstract.py $dir/$name.lef \
    --tech $::env(TECH_LEF) --top-layer $::env(MAX_ROUTING_LAYER) >@ stdout 2>@ stderr
  puts "Wrote $dir/$name.lef"
}
