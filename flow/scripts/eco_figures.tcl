# ECO figures against sign-off

source $::env(BTC_ROOT)/flow/scripts/clock_tree_tune.tcl

# Sign-off limits
# The figures are read from the flow's extraction, loaded once for each
# corner, which gave sign-off's own setup figure on top-14 (-49.6 ps both).
# No margin is added, so met means met at sign-off's limit. The functional
# constraints leave scan_en free here, which times the shift paths at the
# functional period too, so this reading is never kinder than sign-off's two
# modes. The kit's Liberty and the constraints set no fanout limit, so there
# is no fanout figure.
set ::eco_clock_slew_limit 60.0
set ::eco_port_skew_share 0.05
set ::eco_port_skew_least 30.0

# Slew at a pin at one corner
proc eco_pin_slew {pin corner} {
  set keys(-scenes) $corner
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [$vertex slew_scenes_string $edge $scenes max 0 3]
      if {![string is double -strict $text]} {
        error "ECO: slew '$text' at [get_full_name $pin] at the $corner corner is no number"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}

# One row a figure: name, value, limit, met, where
# A tightening (ps) raises the setup and hold limits for a test of the
# repair path.
proc eco_measure {{tightening 0.0}} {
  set rows {}

  # Check setup and hold at every corner
  set setup [worst_slack -max]
  lappend rows [list setup_ps $setup $tightening [expr {$setup >= $tightening}] "worst of every corner"]
  set hold [worst_slack -min]
  lappend rows [list hold_ps $hold $tightening [expr {$hold >= $tightening}] "worst of every corner"]

  # Count pins over their slew and capacitance limits
  set slews [sta::max_slew_violation_count]
  lappend rows [list slew_pins $slews 0 [expr {$slews == 0}] "over Liberty or SDC limit"]
  set loads [sta::max_capacitance_violation_count]
  lappend rows [list capacitance_pins $loads 0 [expr {$loads == 0}] "over Liberty or SDC limit"]

  # Find the port register farthest from the mean
  # One measurement of the tree gives every register's midpoint arrival and
  # the mean at every corner, as sign-off takes them.
  set worst 0.0
  set limit ""
  set where ""
  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
      continue
    }
    set name [get_full_name $clock]
    lassign [::clock_arrival::measure $name] clock_name latencies means
    set pins [btc_port_register_clock_pins $name]
    if {![dict size $means] || ![llength $pins]} {
      continue
    }
    set bar [expr {max($::eco_port_skew_share * [get_property $clock period], $::eco_port_skew_least)}]
    dict for {corner mean} $means {
      set offset 0.0
      set register ""
      foreach pin $pins {
        if {![dict exists $latencies $pin $corner]} {
          error "ECO: no arrival of $name at [get_full_name $pin] at the $corner corner"
        }
        set time [sta::time_sta_ui [expr {[dict get $latencies $pin $corner] - $mean}]]
        if {$register eq "" || abs($time) > abs($offset)} {
          set offset $time
          set register [get_full_name $pin]
        }
      }
      puts [format "ECO port skew %s %s: %.1f ps at %s, %d port registers, limit %.2f ps" \
        $name $corner $offset $register [llength $pins] $bar]
      if {$limit eq "" || abs($offset) - $bar > $worst - $limit} {
        set worst [expr {abs($offset)}]
        set limit $bar
        set where "$register, $name, $corner"
      }
    }
  }
  if {$limit eq ""} {
    error "ECO: no clock has a port register"
  }
  lappend rows [list port_skew_ps $worst $limit [expr {$worst <= $limit}] $where]

  # Find the slowest clock edge at the typical corner
  if {"typical" ni $::env(CORNERS)} {
    error "ECO: no typical corner in this session, so the clock slew can't be measured"
  }
  set worst 0.0
  set where ""
  foreach pin [all_registers -clock_pins] {
    set slew [eco_pin_slew $pin typical]
    if {$where eq "" || $slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  if {$where eq ""} {
    error "ECO: no register clock pin"
  }
  lappend rows [list clock_slew_ps $worst $::eco_clock_slew_limit [expr {$worst <= $::eco_clock_slew_limit}] "$where, typical"]
  return $rows
}

proc eco_met {rows figure} {
  foreach row $rows {
    if {[lindex $row 0] eq $figure} {
      return [lindex $row 3]
    }
  }
  error "ECO: no figure $figure"
}

proc eco_all_met {rows} {
  foreach row $rows {
    if {![lindex $row 3]} {
      return 0
    }
  }
  return 1
}

# Append the rows of a stage to the ECO report and the log
proc eco_write_rows {file stage rows} {
  set out [open $file a]
  foreach row $rows {
    lassign $row figure value limit met where
    set line [format "%-8s %-17s %10.2f %10.2f  %-5s %s" $stage $figure $value $limit \
      [expr {$met ? "met" : "MISS"}] $where]
    puts $out $line
    puts "ECO $line"
  }
  close $out
}

proc eco_write_line {file line} {
  set out [open $file a]
  puts $out $line
  close $out
  puts "ECO $line"
}

# Read a database and its extracted wires at every corner
# The typical corner joins the flow's corners for the clock slew.
proc eco_load {database spef sdc} {
  if {"typical" ni $::env(CORNERS)} {
    if {![env_var_exists_and_non_empty TYPICAL_LIB_FILES]} {
      error "ECO: no typical Liberty views, so the clock slew can't be measured"
    }
    set ::env(CORNERS) [concat $::env(CORNERS) typical]
  }
  load_design $database $sdc
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  # Read the constraints again on the routed tree
  # The port delays then count from the routed mean clock arrival.
  set ::clock_tree_built 1
  read_sdc $::env(BTC_CTS_SDC)
  set_propagated_clock [all_clocks]
}
