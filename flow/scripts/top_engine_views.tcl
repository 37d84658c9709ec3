# Early engine views from its clock tree

# Load one corner only
# With several corners loaded, the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
set dir $::env(VIEW_DIR)
file mkdir $dir
foreach view $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $view
}
read_db $::env(VIEW_DATABASE)

# Read the constraints without driving cells and with the tree built
# The arcs and the clock tree paths then carry the engine's own latency.
set ::env(BTC_VIEW_SDC) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Report the corner
report_worst_slack -max
report_worst_slack -min
report_clock_latency -clock [all_clocks]

# Write the views
source $::env(BTC_ROOT)/flow/scripts/view_model.tcl
btc_write_view $name $corner $dir $::env(SDC_FILE)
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
