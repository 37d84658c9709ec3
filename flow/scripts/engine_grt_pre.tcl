# Engine global route: layer capacities
# In backend-01 global routing left M2 and M3 at 41% use and M5 and M6 at
# 13% and 12%, and detailed routing's first pass put most of its markers on
# M2 and M3 (end-of-line keep-out, shorts, spacing) near the cells' pins.
# Derating M2 and M3 further leaves them free for pin access and moves the
# longer wires up to M4 to M6.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M6 0.15

# Give the rounds more time
# The dense M5 straps over the decision register file take vertical tracks
# beside the south pins, where 67 gcells stayed over after 30 rounds with
# M5 at 0.25 (engine-09).
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 50 -congestion_report_iter_step 10 -verbose"

# Hold margin of the repair after global route
# The estimate gave the routed hold within 13 ps on every endpoint under
# 20 ps (top-11), so 15 ps covers that error band. A wider margin takes in
# the 7,900 endpoints between 15 and 25 ps, mostly scan hops inside a clock
# leaf: at 25 ps the repair ran 31 min, left them under the margin and
# displaced every cell, and the incremental route after it ran over 50 min
# (engine-13).
set ::env(HOLD_SLACK_MARGIN) 15

# Check that the port paths are still protected
# Repair after global routing must leave them as the tree stage left them.
set protected_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  incr protected_cells [$inst isDoNotTouch]
}
set protected_nets 0
foreach net [[ord::get_db_block] getNets] {
  incr protected_nets [$net isDoNotTouch]
}
puts "Protected port paths: $protected_cells cells, $protected_nets nets"
if {!$protected_cells || !$protected_nets} {
  error "No protected port path in the tree database"
}
