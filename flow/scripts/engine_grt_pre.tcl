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
# Its estimate gave the routed hold within 13 ps on every endpoint under
# 20 ps (top-11), and the stage margin left the routed top at 0.0 ps at the
# fast corner (top-12). The margin here covers that error band beside the
# 4 to 6 ps that hold inside a block loses in flat timing of the top.
set ::env(HOLD_SLACK_MARGIN) 25
