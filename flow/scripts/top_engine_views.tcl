# Early engine views before detailed routing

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

# Join two whole estimates net by net
# write_spef covers extracted nets only, so estimate_parasitics writes each
# estimate whole and the clock nets are taken from one, the others from
# the other.
proc btc_read_spef_nets {path nets} {
  set header ""
  set text [dict create]
  set net ""
  set input [open $path]
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set net [string map {\\ ""} [lindex [split $line " "] 1]]
      if {![dict exists $nets $net]} {
        set net -
      }
    }
    if {$net == ""} {
      append header $line "\n"
    } elseif {$net != "-"} {
      dict append text $net $line "\n"
    }
  }
  close $input
  return [list $header $text]
}

proc btc_join_clock_nets {global placement clocks joined} {
  set wanted [dict create]
  foreach net $clocks {
    dict set wanted $net 1
  }
  lassign [btc_read_spef_nets $placement $wanted] header clock_text
  if {[dict size $clock_text] != [dict size $wanted]} {
    error "$placement holds [dict size $clock_text] of [dict size $wanted] clock nets"
  }

  # Copy the global estimate with the clock nets replaced
  set input [open $global]
  set output [open $joined w]
  set global_header ""
  set net ""
  set taken 0
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      if {$net == "" && $global_header != $header} {
        error "the headers of $global and $placement differ"
      }
      set net [string map {\\ ""} [lindex [split $line " "] 1]]
      if {[dict exists $clock_text $net]} {
        puts -nonewline $output [dict get $clock_text $net]
        incr taken
      } else {
        set net -
      }
    }
    if {$net == ""} {
      append global_header $line "\n"
      puts $output $line
    } elseif {$net == "-"} {
      puts $output $line
    }
  }
  close $input
  close $output
  if {$taken != [dict size $wanted]} {
    error "$global holds $taken of [dict size $wanted] clock nets"
  }
  return $taken
}

# Route the engine globally, or take its routes from the database
# Routing repair after global route does not show in a tree database, so
# a database with routes gives the closer view.
set block [ord::get_db_block]
set routed_nets 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr routed_nets
  }
}
if {$routed_nets > 0} {
  puts "Global routes of $routed_nets nets taken from $::env(VIEW_DATABASE)"
} else {
  # Route without pin access and without repair
  # Pin access is left out to save time: it took 16 min of CPU time in
  # engine-14's global route.
  source $::env(BTC_ROOT)/flow/scripts/engine_grt_pre.tcl
  set start [clock seconds]
  global_route -congestion_iterations 50
  puts "Routed [llength [$block getNets]] nets globally in [expr {[clock seconds] - $start}] s"
}

# Estimate the signal wires from global routes and the clock wires from placement
# The global-route estimate overstates the capacitance of engine-14's clock
# nets by 26% against extraction (4,281 against 3,390 fF) and puts the
# view's clock latency 25 ps late at SS. The placement estimate of
# set_wire_rc -clock is 6% over and within 14 ps.
# A clock buffer whose loads the tree's port-register balancing moved away
# keeps a net with its output alone, which no estimate holds.
set clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] == "CLOCK" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend clocks [$net getName]
  }
}
if {[llength $clocks] == 0} {
  error "no clock nets in $::env(VIEW_DATABASE)"
}
set work $::env(OBJECTS_DIR)/views_$corner
file mkdir $work
estimate_parasitics -placement -spef_file $work/placement.spef
estimate_parasitics -global_routing -spef_file $work/global.spef
set taken [btc_join_clock_nets $work/global.spef $work/placement.spef $clocks $work/joined.spef]
puts "Parasitics of $taken clock nets from placement, of the other nets from global routes"
read_spef $work/joined.spef
file delete $work/placement.spef $work/global.spef $work/joined.spef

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
