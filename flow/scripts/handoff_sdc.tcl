# Mode constraints for integration

# Load the slow corner with the hand-off parasitics
set name $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set dir $::env(HANDOFF_DIR)
file mkdir $dir
foreach view $::env(SLOW_LIB_FILES) {
  read_liberty $view
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_SPEF)

# Read the mode as sign-off reads it
# Sign-off sets these variables in every session. With SIGNOFF_MODE set, the
# SDC holds scan_en by case analysis instead of the flow's exceptions.
foreach {variable value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER SS SIGNOFF_ROLE slow] {
  set ::$variable $value
  set ::env($variable) $value
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics again, as sign-off does
# The timer keeps the reduced wire models from the SDC's first arrival query,
# so a load set after it is missed until the SPEF is read again.
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max
report_worst_slack -min

# Write the constraints as read
set as_read $::env(LOG_DIR)/handoff_sdc_$mode.sdc
write_sdc -no_timestamp $as_read

# Replace every reference pin by its clock arrival
# Integration has no tree to time the pin that at_mean_arrival named. The
# timer starts a -max delay from the pin's late arrival and a -min delay from
# its early one, so inputs add that arrival and outputs subtract it.
set raw [open $as_read]
set plain [open $dir/${name}_$mode.sdc w]
puts $plain "# $name constraints, $mode mode, in ps and fF"
puts $plain "# Port delays are numbers for the routed layout at the slow corner."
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
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set number [format %.4f [expr {$delay + $sign * $arrival}]]
    puts $plain "set_${direction}_delay $number [string trim $options] -$side $ports"
  }
  incr replaced
  dict incr pins $pin
}
close $raw
close $plain

# Refuse a file that still needs the sign-off's helper
set plain [open $dir/${name}_$mode.sdc]
set text [read $plain]
close $plain
if {[regexp {(?:^|\n)\s*source\M|at_mean_arrival|mean_clock_arrival|-reference_pin} $text found]} {
  error "$dir/${name}_$mode.sdc still holds '$found'"
}
puts "Wrote $dir/${name}_$mode.sdc: $replaced port delays from [dict size $pins] reference pins made numbers"
