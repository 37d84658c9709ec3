# Top global route: layer capacities
# The top's scarcest tracks are the horizontal ones in the strips north and
# south of the engines. Derated as in the engine, global routing had not
# cleared its overflow after 78 rounds, and with 0.30 on M2 and M3 and 0.20
# above, about 100 gcells in the south strip stayed one track over (top-05).
# M4 and M6 carry most of the strips' long wires and keep 90% here.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5-M7 0.10

# Leave any last overflow to detailed routing
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 10 -verbose -allow_congestion"

# Hold margin of the repair after global route
# Its estimate gave the routed hold within 13 ps on every endpoint under
# 20 ps (top-11), and the stage margin left the routed top at 0.0 ps at the
# fast corner (top-12). The margin here covers that error band.
set ::env(HOLD_SLACK_MARGIN) 20
