# Timing ECO on the routed database

# Load the routed base
# The ECO runs as its own flow variant and reads the final database of the
# variant that ECO_BASE_VARIANT names, so that database stays as it was
# routed: the base variant (the default) in the first round, the previous
# round's result in a later one. Extraction in this session would drop the
# router's patches from the wires that are kept, so the final report's
# parasitics are read.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BTC_ROOT)/flow/scripts/eco_figures.tcl
set base_variant [expr {[env_var_exists_and_non_empty ECO_BASE_VARIANT] ? $::env(ECO_BASE_VARIANT) : "base"}]
set base_dir $::env(RESULTS_DIR)/../$base_variant
set report $::env(REPORTS_DIR)/eco.rpt
set started [clock seconds]
set step_start $started
eco_load ../$base_variant/6_final.odb $base_dir/6_final.spef ../$base_variant/6_final.sdc
set block [ord::get_db_block]

# Start the report
set out [open $report w]
puts $out "ECO of $::env(DESIGN_NAME) on the $base_variant variant's final database"
close $out
proc eco_step {name} {
  set now [clock seconds]
  eco_write_line $::report [format "step     %-17s %6d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}
eco_step load

# Tighten setup and hold for a test of the repair path
# ECO_TEST_TIGHTEN_PS is for tests on a base that meets every figure. No make
# target sets it, and the report names it.
set tightening 0.0
if {[env_var_exists_and_non_empty ECO_TEST_TIGHTEN_PS]} {
  set tightening $::env(ECO_TEST_TIGHTEN_PS)
  eco_write_line $report "test     setup and hold limits raised by $tightening ps (ECO_TEST_TIGHTEN_PS), not a sign-off run"
}

# Measure the routed base
set base_figures [eco_measure $tightening]
eco_write_rows $report base $base_figures
report_check_types -max_slew -max_capacitance -violators
eco_step measure

# Keep the routed base when it meets every figure
# The variant's results are then the base's own files, and the final report
# and GDS of the base stand for it.
if {[eco_all_met $base_figures]} {
  foreach name {6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_final.gds} {
    if {![file exists $base_dir/$name]} {
      error "ECO: the routed base has no $name"
    }
    file copy -force $base_dir/$name $::env(RESULTS_DIR)/$name
  }
  eco_step copy
  eco_write_line $report "result   routed base"
  puts "ECO: routed base meets every figure, result is the routed base"
  exit
}

# Take out the fill cells
remove_fillers

# Note each cell's master and place, each net's pins and each wire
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
proc eco_wire_print {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return ""
  }
  set print {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend print [$wire getOpcode $index] [$wire getData $index]
  }
  return [join $print ,]
}
set wire_prints {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wire_prints [$net getName] [eco_wire_print $net]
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
source_step_tcl PRE GLOBAL_ROUTE
log_cmd global_route -start_incremental

# Tune the clock tree on the base's wires
source $::env(BTC_ROOT)/flow/scripts/clock_tree_tune.tcl
proc btc_estimate {} {}
foreach {counter prefix} {::btc_clock_splits clkbuf_split_ ::btc_port_leaves clkbuf_port_} {
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}(\\d+)\$" [$inst getName] -> number]} {
      set $counter [expr {max([set $counter], $number)}]
    }
  }
}
set setup_margin [expr {$::env(ECO_SETUP_MARGIN) + $tightening}]
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) + $tightening}]

# Size and swap in place
# Clock cells are upsized where a register's clock edge at the slow corner is
# slower than ECO_CLOCK_SLEW_PS, which keeps the typical corner's limit with
# margin, and a clock net is split only where the largest size is not enough.
# Setup repair may only resize cells and swap their threshold here. Each
# repair runs only for a figure that the base misses.
if {![eco_met $base_figures clock_slew_ps]} {
  btc_repair_clock_slew $::env(ECO_CLOCK_SLEW_PS)
}
if {![eco_met $base_figures port_skew_ps]} {
  btc_trim_port_chains core_clk slow $::env(ECO_PORT_SKEW_PS)
}
if {![eco_met $base_figures setup_ps]} {
  log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
}
eco_step sizing
set sized_figures [eco_measure $tightening]
eco_write_rows $report sizing $sized_figures

# Add cells where sizing fell short
# The port registers' delay buffers, slew buffers, setup buffers and hold
# buffers are placed in free sites below.
if {![eco_met $sized_figures port_skew_ps]} {
  if {[catch {btc_balance_port_registers core_clk slow $::env(ECO_PORT_SKEW_PS) BUFx2_ASAP7_75t_L} message]} {
    puts "ECO port registers left as they are: $message"
  }
}
if {![eco_met $sized_figures slew_pins] || ![eco_met $sized_figures capacitance_pins]} {
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
}
if {![eco_met $sized_figures setup_ps]} {
  log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}

# Repair hold after the setup buffers, which can take hold margin
if {[worst_slack -min] < $tightening} {
  log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
}
eco_step buffering
set repaired_figures [eco_measure $tightening]
eco_write_rows $report repair $repaired_figures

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
set placed [expr {![catch {log_cmd detailed_placement} message]}]
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Legalize with the neighbours free if the free sites ran out
# Cells that then move have their nets routed again below.
if {!$placed} {
  eco_write_line $report "place    legalization of the changed cells alone failed ($message), neighbours free"
  log_cmd detailed_placement
}
check_placement -verbose
eco_step placement

# Same outline and pins, so a threshold swap needs no new wire
proc eco_same_pins {from to} {
  set from_master [[ord::get_db] findMaster $from]
  set to_master [[ord::get_db] findMaster $to]
  if {[$from_master getWidth] != [$to_master getWidth] || [$from_master getHeight] != [$to_master getHeight]} {
    return 0
  }
  foreach mterm [$from_master getMTerms] {
    set other [$to_master findMTerm [$mterm getName]]
    if {$other == "NULL"} {
      return 0
    }
    set shapes [lmap mpin [$mterm getMPins] {lmap box [$mpin getGeometry] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}}]
    set other_shapes [lmap mpin [$other getMPins] {lmap box [$mpin getGeometry] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}}]
    if {$shapes ne $other_shapes} {
      return 0
    }
  }
  return [expr {[llength [$from_master getMTerms]] == [llength [$to_master getMTerms]]}]
}

# Sort the changed cells
# A cell whose pins moved or changed shape has its nets routed again.
set changed {}
set counts [dict create added 0 removed 0 sized 0 swapped 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells $name]} {
    dict incr counts added
    lappend changed $inst
    continue
  }
  set before [dict get $cells $name]
  if {$before eq $now} {
    continue
  }
  if {[lrange $before 1 2] ne [lrange $now 1 2]} {
    dict incr counts moved
    lappend changed $inst
  }
  if {[lindex $before 0] ne [lindex $now 0]} {
    if {[eco_same_pins [lindex $before 0] [lindex $now 0]]} {
      dict incr counts swapped
    } else {
      dict incr counts sized
      lappend changed $inst
    }
  }
}
set present {}
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
}
dict for {name fields} $cells {
  if {![dict exists $present $name]} {
    dict incr counts removed
  }
}
eco_write_line $report [format "cells    added %d, removed %d, resized %d, threshold swapped %d, moved %d" \
  {*}[dict values $counts]]

# Find the nets with new pins and the nets of the changed cells
set reroute {}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $connections [$net getName]] ||
      [dict get $connections [$net getName]] ne [eco_pins $net])} {
    dict set reroute $net 1
  }
}
foreach inst [lsort -unique $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set reroute $net 1
    }
  }
}

# Stop here for a trial of the repairs
# ECO_STOP_BEFORE_ROUTE writes the repaired database unrouted and ends the run.
if {[env_var_exists_and_non_empty ECO_STOP_BEFORE_ROUTE]} {
  write_db $::env(RESULTS_DIR)/eco_unrouted.odb
  eco_write_line $report "result   stopped before the route, [dict size $reroute] nets to route"
  puts "ECO stopped before routing: $::env(RESULTS_DIR)/eco_unrouted.odb"
  exit
}

set taken_nets {}
proc eco_take_up {nets} {
  set count 0
  foreach net $nets {
    dict set ::taken_nets [$net getName] 1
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
set route_log $::env(LOG_DIR)/eco_route.log
set signal_nets [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : $net}}]

# Route once, and return the router's error or an empty string
# The message code alone comes back to the script, so the router's log is
# kept to name the pin.
proc eco_route {attempt} {
  set log $::route_log.$attempt
  set failed [catch {tee -file $log [list log_cmd detailed_route {*}$::route_args]} message]
  eco_step "route $attempt"
  set in [open $log]
  set text [read $in]
  close $in
  set passes [regexp -all {Start \d+\S* optimization iteration} $text]
  eco_write_line $::report "route    attempt $attempt: $passes passes[expr {$failed ? ", stopped: $message" : ""}]"
  if {!$failed} {
    return ""
  }
  set pins {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  set pins [lsort -unique $pins]
  if {[llength $pins]} {
    return [list DRT-1231 $pins]
  }
  return [list other $message]
}

# Cells near a pin's cell, within a micron of its outline
proc eco_neighbours {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $dbu}]
  set y0 [expr {[$box yMin] - $dbu}]
  set x1 [expr {[$box xMax] + $dbu}]
  set y1 [expr {[$box yMax] + $dbu}]
  set found {}
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 &&
        [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
      lappend found $other
    }
  }
  return $found
}

# Describe a pin without access and what lies next to it
proc eco_trace_pin {pin} {
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    set inst [$::block findInst [string map {\\ {}} $name]]
  }
  if {$inst == "NULL"} {
    error "ECO: DRT-1231 names $pin, whose cell is not in the database"
  }
  set neighbours [eco_neighbours $inst]
  foreach other $neighbours {
    set other_name [$other getName]
    set state [expr {[dict exists $::cells $other_name] ?
      ([dict get $::cells $other_name] eq [list [[$other getMaster] getName] {*}[$other getLocation]] ? "unchanged" : "changed") : "added"}]
    set nets [lsort -unique [lmap iterm [$other getITerms] {
      expr {[$iterm getNet] == "NULL" || [[$iterm getNet] isSpecial] ? [continue] : [[$iterm getNet] getName]}}]]
    set kept [llength [lmap net_name $nets {
      expr {[[$::block findNet $net_name] getWire] == "NULL" ? [continue] : 1}}]]
    puts [format "ECO pin %s: neighbour %s (%s) %s, %d nets, %d with kept wires" $pin $other_name \
      [[$other getMaster] getName] $state [llength $nets] $kept]
  }
  return $neighbours
}

# Take up the changed nets and route them from their guides
if {$::env(ECO_ROUTE) eq "full"} {
  set reroute $signal_nets
} else {
  set reroute [dict keys $reroute]
}
if {![llength $reroute]} {
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  eco_write_line $report "route    no cell or net changed, every wire kept"
  set outcome "repaired, every wire kept"
} else {
  set taken [eco_take_up $reroute]
  eco_write_line $report "route    [llength $reroute] of [llength $signal_nets] nets to route ($::env(ECO_ROUTE)),\
 $taken wires taken up here and the rest lost in the repair or new"
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  eco_step "global route"
  set failure [eco_route 1]
  set outcome "repaired, [expr {$::env(ECO_ROUTE) eq "full" ? "every wire" : "changed nets"}] routed again"

  # Free the pins without access and route once more
  # The pins' own nets and every net of the cells around them are taken up,
  # since a kept wire or a new neighbour can cover the pin's access points.
  if {[lindex $failure 0] eq "DRT-1231" && $::env(ECO_ROUTE) ne "full"} {
    set pins [lindex $failure 1]
    eco_write_line $report "route    DRT-1231 on [join $pins {, }]"
    set nets {}
    foreach pin $pins {
      foreach inst [eco_trace_pin $pin] {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set nets [$iterm getNet] 1
          }
        }
      }
    }
    set taken [eco_take_up [dict keys $nets]]
    eco_write_line $report "route    $taken more nets taken up around the pins"
    log_cmd pin_access {*}$access_args
    set failure [eco_route 2]
    set outcome "repaired, changed nets and nets around [join $pins {, }] routed again"
  }

  # Route every signal wire again as the last resort
  if {[llength $failure] && $::env(ECO_ROUTE) ne "full"} {
    eco_write_line $report "route    failed on [lindex $failure 0]: [join [lindex $failure 1] {, }]"
    puts "ECO route incremental failed, every signal wire is routed again"
    set outcome "repaired, every wire routed again after [lindex $failure 0]"
    set taken [eco_take_up $signal_nets]
    eco_write_line $report "route    $taken of [llength $signal_nets] nets taken up (full)"
    log_cmd pin_access {*}$access_args
    set failure [eco_route 3]
  }
  if {[llength $failure]} {
    eco_write_line $report "result   route failed on [lindex $failure 0]: [join [lindex $failure 1] {, }]"
    error "ECO route failed: [lindex $failure 1]"
  }
}

# Count the kept wires that the router changed
# The router may take up a kept wire to clear a violation near a new cell.
set kept 0
set rerouted 0
dict for {name print} $wire_prints {
  set net [$block findNet $name]
  if {$print eq "" || $net == "NULL" || [dict exists $taken_nets $name]} {
    continue
  }
  if {[eco_wire_print $net] eq $print} {
    incr kept
  } else {
    incr rerouted
  }
}
eco_write_line $report "route    $kept wires kept as they were, $rerouted more changed by the router"
if {![design_is_routed]} {
  eco_write_line $report "result   unrouted nets left"
  error "ECO left unrouted nets"
}

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect

# Hand over as the fill stage of the variant
# The constraints are the base's, unchanged. The final report extracts the
# new wires, and eco_check.tcl measures them.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach stage {6_1_fill 6_final} {
  file copy -force $base_dir/6_final.sdc $::env(RESULTS_DIR)/$stage.sdc
}
eco_step write
eco_write_line $report "result   $outcome"
eco_write_line $report [format "step     %-17s %6d s" total [expr {[clock seconds] - $started}]]
