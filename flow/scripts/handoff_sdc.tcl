# Mode constraints for integration

# Load one corner
# A case netlist (HANDOFF_NETLIST) is read without a layout or wires.
set name $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_STEP)
set dir $::env(HANDOFF_DIR)
set label [dict get {slow SS typical TT fast FF} $corner]
if {$step ni {write check}} {
  error "HANDOFF_STEP is '$step', not write or check"
}
file mkdir $dir
foreach view $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $view
}
if {[info exists ::env(HANDOFF_NETLIST)]} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $name
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
}

proc read_parasitics {} {
  if {![info exists ::env(HANDOFF_NETLIST)]} {
    read_spef $::env(HANDOFF_SPEF)
  }
}
read_parasitics

# Port slacks, with the worst of all endpoints under the name *
proc port_slacks {} {
  set slacks [dict create * [list [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

# Tell a finite slack from the timer's INF for a port without a path
proc finite {slack} {
  expr {[string is double -strict $slack] && ![string match -nocase *inf* $slack]}
}

set plain_file $dir/${name}_${mode}_$corner.sdc
set table_file $::env(LOG_DIR)/handoff_sdc_${mode}_$corner.slacks

if {$step eq "write"} {
  file delete $plain_file $table_file

  # Read the mode as sign-off reads it
  # Sign-off sets these variables in every session. With SIGNOFF_MODE set,
  # the func SDC holds scan_en at 0 and the shift SDC holds the scan flops'
  # SE pins at 1, in place of the flow's exceptions.
  foreach {variable value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $label SIGNOFF_ROLE $corner] {
    set ::$variable $value
    set ::env($variable) $value
  }
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  # Read the parasitics again, as sign-off does
  # The timer keeps the reduced wire models from the SDC's first arrival
  # query, so a load set after it is missed until the SPEF is read again.
  read_parasitics
  report_worst_slack -max
  report_worst_slack -min

  # Record the port slacks of this reading
  set table [open $table_file w]
  dict for {port slacks} [port_slacks] {
    puts $table [list $port {*}$slacks]
  }
  close $table

  # Write the constraints as read
  set as_read $::env(LOG_DIR)/handoff_sdc_${mode}_$corner.sdc
  write_sdc -no_timestamp -digits 6 $as_read

  # Replace every reference pin by its clock arrival at this corner
  # Integration has no tree to time the pin that at_mean_arrival named. The
  # timer starts a -max delay from the pin's late arrival and a -min delay
  # from its early one, so inputs add that arrival and outputs subtract it.
  set raw [open $as_read]
  set plain [open $plain_file w]
  puts $plain "# $name constraints, $mode mode, $label corner, in ps and fF"
  puts $plain "# Port delays are numbers for the routed layout at $label only."
  set replaced 0
  set pins {}
  while {[gets $raw line] >= 0} {
    set pattern {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
    if {![regexp $pattern $line -> direction delay options pin ports]} {
      puts $plain $line
      continue
    }
    regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock
    if {[string match "*-clock_fall*" $options]} {
      error "$line: a reference pin on the falling clock edge is not converted"
    }
    set clocks [lmap found [get_property [get_pins $pin] clocks] {get_name $found}]
    if {$clocks ne [list $clock]} {
      error "$line: the reference pin has the clocks {$clocks}, not $clock alone"
    }
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    set sides {min max}
    if {[regexp { -(min|max)( |$)} $options found side]} {
      set sides [list $side]
      set options [string map [list $found " "] $options]
    }
    foreach side $sides {
      set arrival [expr {[get_property [get_pins $pin] arrival_${side}_rise] - $edge}]
      dict set pins $pin $side [format %.3f $arrival]
      set sign [expr {$direction eq "input" ? 1 : -1}]
      set number [format %.6f [expr {$delay + $sign * $arrival}]]
      puts $plain "set_${direction}_delay $number [string trim $options] -$side $ports"
    }
    incr replaced
  }
  close $raw
  close $plain

  # Refuse a file that still needs the sign-off's helper
  set plain [open $plain_file]
  set text [read $plain]
  close $plain
  if {[regexp {(?:^|\n)\s*source\M|at_mean_arrival|mean_clock_arrival|-reference_pin} $text found]} {
    error "$plain_file still holds '$found'"
  }
  dict for {pin arrivals} $pins {
    puts "Reference pin $pin at $label: early [dict get $arrivals min] ps, late [dict get $arrivals max] ps"
  }
  puts "Wrote $plain_file: $replaced port delays from [dict size $pins] reference pins made numbers"
} else {
  # Read the written file as integration does
  # The file sets the clocks propagated itself. HANDOFF_PLAIN names another
  # file for the bad case.
  if {[info exists ::env(HANDOFF_PLAIN)]} {
    set plain_file $::env(HANDOFF_PLAIN)
  }
  read_sdc $plain_file
  report_worst_slack -max
  report_worst_slack -min

  # Compare every port slack with the sign-off reading
  # Both readings must leave the same ports unconstrained (INF).
  set reading [dict create]
  set table [open $table_file]
  while {[gets $table line] >= 0} {
    if {[llength $line] != 3} {
      error "$table_file: unreadable line '$line'"
    }
    dict set reading [lindex $line 0] [lrange $line 1 2]
  }
  close $table
  set slacks [port_slacks]
  if {[lsort [dict keys $slacks]] ne [lsort [dict keys $reading]]} {
    error "$plain_file names other ports than the sign-off reading in $table_file"
  }
  set compared 0
  set unconstrained 0
  set largest 0.0
  set differences {}
  dict for {port pair} $slacks {
    foreach side {max min} found $pair expected [dict get $reading $port] {
      if {[finite $found] && [finite $expected]} {
        set difference [expr {abs($found - $expected)}]
        set largest [expr {max($largest, $difference)}]
        incr compared
        if {$difference <= 0.001} continue
      } elseif {$found eq $expected} {
        incr unconstrained
        continue
      }
      lappend differences "$port $side: $found ps, sign-off reading $expected ps"
    }
  }
  puts "Compared [expr {[dict size $slacks] - 1}] ports at $label: $compared slacks, $unconstrained unconstrained in both, largest difference [format %.4f $largest] ps"
  if {[llength $differences]} {
    foreach line [lrange $differences 0 19] {
      puts "  $line"
    }
    error "$plain_file: [llength $differences] of [expr {2 * [dict size $slacks]}] slacks differ from the sign-off reading by more than 0.001 ps"
  }
  puts "$plain_file: every port slack equals the sign-off reading at $label to 0.001 ps"
}
