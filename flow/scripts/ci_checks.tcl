# Placement checks for CI

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [file join $::env(RESULTS_DIR) $::env(CI_DATABASE)]
puts "CI checks on $database"
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

proc check_result {name problems} {
  upvar failures failures
  if {[llength $problems] == 0} {
    puts "PASS: $name"
    return
  }
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if {[llength $problems] > 20} {
    puts "  ... and [expr {[llength $problems] - 20}] more"
  }
  puts "FAIL: $name, [llength $problems] problems"
  lappend failures $name
}

# Name the mode for the constraints
# With CI_MODE the file is read as sign-off reads that mode, with its case
# values, and every port must then have a timed path. Without it the file is
# read as the flow reads it.
set mode ""
if {[info exists ::env(CI_MODE)] && $::env(CI_MODE) ne ""} {
  set mode $::env(CI_MODE)
  set ::env(SIGNOFF_MODE) $mode
}

# Read the committed constraints, where any warning is a failure
puts "Reading $::env(CI_SDC)[expr {$mode ne "" ? " in mode $mode" : ""}]"
set problems {}
set sdc_log ""
if {[catch {tee -variable sdc_log [list read_sdc $::env(CI_SDC)]} message]} {
  lappend problems "read_sdc stopped: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend problems $line
  }
}
check_result "constraints match their objects" $problems

# Look for endpoints without a constraint
estimate_parasitics -placement
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
set problems {}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] != ""} {
    lappend problems [string trim $line]
  }
}
check_result "every endpoint constrained and clocked" $problems

# Look for ports without a timed path in the named mode
# Only the ports in CI_HELD_PORTS may be held by case analysis, and only
# those in CI_ASYNC_PORTS may go without a hold check.
if {$mode ne ""} {
  source [file join [file dirname [file normalize [info script]]] port_timing.tcl]
  set held_ports [expr {[info exists ::env(CI_HELD_PORTS)] ? $::env(CI_HELD_PORTS) : {}}]
  set async_ports [expr {[info exists ::env(CI_ASYNC_PORTS)] ? $::env(CI_ASYNC_PORTS) : {}}]
  set rows [port_timing]
  report_port_timing $rows
  check_result "every port timed in mode $mode" [port_timing_problems $rows $held_ports $async_ports]
}

# Check the macros: inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED"} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "$name at $x $y is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other == $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] == 0} {
  lappend problems "no macro found"
}
check_result "macro placement legal" $problems

# Run the placer's own legality check
set problems {}
if {[catch {check_placement -verbose} message]} {
  lappend problems $message
}
check_result "check_placement" $problems

# Check every supply pin and the grid of each supply
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend problems "$net_name: $message"
  }
}
check_result "every supply pin connected" $problems

# Write the placed netlist for the cell check
write_verilog [file join $::env(RESULTS_DIR) [file rootname $::env(CI_DATABASE)].v]

if {[llength $failures] > 0} {
  puts "CI checks FAILED: [join $failures {, }]"
  exit 1
}
puts "CI checks PASSED"
