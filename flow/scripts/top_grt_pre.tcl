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
# The estimate gave the routed hold within 13 ps on every endpoint under
# 20 ps (top-11), so 15 ps covers that error band. At 20 ps the repair took
# in 6,267 endpoints, 5,161 of them between 15 and 20 ps (top-13).
set ::env(HOLD_SLACK_MARGIN) 15

# Let the incremental routes after each repair end with overflow too
# The 1,393 hold buffers of the repair crowded a few gcells, and the
# incremental route then stopped the stage (GRT-0116, top-13), although the
# first route may leave overflow to detailed routing.
if {[info commands btc_global_route] eq ""} {
  rename global_route btc_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    btc_global_route {*}$args
  }
}

# Estimate the clock nets from placement
# The global-route estimate gives a clock net the signal layer values along
# its routes and pin wires and ignores the tree's double spacing, so the
# capture clock came about 47 ps late (top-14). Every whole global-route
# estimate of this stage is therefore followed by a placement estimate of
# the clock nets with the values of flow/scripts/top_clock_rc.tcl. The tree
# was balanced against the engine views with the placement estimate, and
# the early engine views take their clock nets from it too.
source $::env(BTC_ROOT)/flow/scripts/top_clock_rc.tcl
source $::env(BTC_ROOT)/flow/scripts/clock_estimate.tcl

# Hold margin at the engine pins
# The engine's pin timing may still move by the allowance between its tree
# views and its final views, so the repair keeps 15 ps plus the allowance at
# every engine input and at each top register that captures an engine
# output. The extra margin is a hold uncertainty on their clock pins, set for
# the repair only, so it never reaches the written constraints. A pin's
# uncertainty replaces its clock's, which is therefore added in.
source $::env(BTC_ROOT)/flow/scripts/engine_pin_margin.tcl
