# Timing ECO on the routed database

# Load the routed base
# The ECO runs as its own flow variant and reads the base variant's final
# database, so the base stays as it was routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Read the base's extracted wires at each corner
# Extraction in this session would drop the router's patches from the
# wires that are kept, so the final report's parasitics are read.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/../base/6_final.spef
}

# Read the constraints again on the routed tree
# The port delays then count from the routed mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(BTC_CTS_SDC)
set_propagated_clock [all_clocks]

proc eco_report {stage} {
  puts "ECO $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
eco_report "before repair"

# Note each cell's master and place, and each net's pins
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc eco_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [eco_pins $net]
  }
}

# Count the protected port paths
# Repair leaves the cells and nets marked do-not-touch alone.
set protected_cells 0
foreach inst [$block getInsts] {
  incr protected_cells [$inst isDoNotTouch]
}
set protected_nets 0
foreach net [$block getNets] {
  incr protected_nets [$net isDoNotTouch]
}
puts "ECO protected port paths: $protected_cells cells, $protected_nets nets"

# Open the routing for changes
# The global routes of unchanged nets stay, and the nets that the repairs
# touch are routed again at the end.
remove_fillers
source_step_tcl PRE GLOBAL_ROUTE
log_cmd global_route -start_incremental

# Upsize clock cells with slow edges
# The clock tree's own cells are left alone by repair_design, and the
# typical-corner clock slew limit binds after routing (engine-10).
source $::env(BTC_ROOT)/flow/scripts/clock_tree_tune.tcl
proc btc_estimate {} {}

# Number new clock cells after those of the tree stage
foreach {counter prefix} {::btc_clock_splits clkbuf_split_ ::btc_port_leaves clkbuf_port_} {
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}(\\d+)\$" [$inst getName] -> number]} {
      set $counter [expr {max([set $counter], $number)}]
    }
  }
}
btc_repair_clock_slew $::env(ECO_CLOCK_SLEW_PS)

# Take buffers out of the delay chains above late port registers
# The engine's tree stage closes its port skew and protects the port paths,
# so both steps leave them alone there.
btc_trim_port_chains core_clk slow $::env(ECO_PORT_SKEW_PS)

# Delay the port registers clocked early
# The procedure refuses a tree with over 100 early registers before it
# changes anything, and the ECO then goes on without it.
if {[catch {btc_balance_port_registers core_clk slow $::env(ECO_PORT_SKEW_PS) BUFx2_ASAP7_75t_L} message]} {
  puts "ECO port registers left as they are: $message"
}

# Repair slew, capacitance, setup and hold
log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_report "after repair"

# Legalize the new and resized cells only
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] &&
      [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
log_cmd detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the changed cells and the nets with new pins
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] ||
      [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  }
}
set reroute {}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $connections [$net getName]] ||
      [dict get $connections [$net getName]] ne [eco_pins $net])} {
    dict set reroute $net 1
  }
}
puts "ECO cells new, moved or resized: [llength $changed]; nets with new pins: [dict size $reroute]"

# Stop here for a trial of the repairs
# The detailed route takes half an hour, so ECO_STOP_BEFORE_ROUTE writes the
# repaired database unrouted and ends the run.
if {[env_var_exists_and_non_empty ECO_STOP_BEFORE_ROUTE]} {
  write_db $::env(RESULTS_DIR)/eco_unrouted.odb
  puts "ECO stopped before routing: $::env(RESULTS_DIR)/eco_unrouted.odb"
  exit
}

# Add the nets of the changed cells
# Their pins moved or changed shape under wires that are otherwise kept.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set reroute $net 1
    }
  }
}
proc eco_take_up {nets} {
  set count 0
  foreach net $nets {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$access_args]

# Take up the wires and route them again from their guides
# In full mode every signal wire is taken up, in incremental mode only the
# nets found above. Extraction in the same session dropped the router's
# patches, so the base's parasitics are the ones read above (engine-11).
# A repair that changed nothing keeps the routed wires as they are.
if {[llength $changed] == 0 && [dict size $reroute] == 0} {
  puts "ECO route: no cell or net changed, the routed wires are kept"
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
} else {
  if {$::env(ECO_ROUTE) eq "full"} {
    set reroute [$block getNets]
  } else {
    set reroute [dict keys $reroute]
  }
  puts "ECO route $::env(ECO_ROUTE): [eco_take_up $reroute] of [llength [$block getNets]] nets taken up"
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

  # Route, and route every signal wire again if a kept pin still has no
  # access point in its window
  # The message code alone comes back to the script, so the router's log
  # is kept to name the pin.
  set route_log $::env(LOG_DIR)/eco_route.log
  if {[catch {tee -file $route_log [list log_cmd detailed_route {*}$route_args]} message]} {
    set log [open $route_log]
    set text [read $log]
    close $log
    if {$::env(ECO_ROUTE) eq "full" || ![regexp {DRT-1231\] Pin (\S+) does not} $text -> pin]} {
      error $message
    }
    puts "ECO route incremental: pin $pin has no access point in its window (DRT-1231), every signal wire is routed again"
    puts "ECO route full: [eco_take_up [$block getNets]] of [llength [$block getNets]] nets taken up"
    log_cmd pin_access {*}$access_args
    log_cmd detailed_route {*}$route_args
  }
}
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect

# Hand over as the fill stage of the variant
# The constraints are the base's, unchanged. The final report extracts the
# new wires and reports the timing.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach stage {6_1_fill 6_final} {
  file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/$stage.sdc
}
