# Port timing by class

# Worst path through a port, as {slack startpoint endpoint}, or empty
proc port_timing_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Tell whether an input reaches a cell other than a buffer or an inverter
proc port_timing_read {pin} {
  set net [[$pin term] net]
  if {$net eq "NULL"} {
    return 0
  }
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[get_full_name $net] in $seen} {
      continue
    }
    lappend seen [get_full_name $net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [get_cells -of_objects $load]
      set cell [get_property $instance liberty_cell]
      if {$cell in {{} NULL} || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        return 1
      }
      set outputs [get_pins -of_objects $instance -filter "direction == output"]
      foreach output $outputs {
        if {[$output net] ne "NULL"} {
          lappend nets [$output net]
        }
      }
    }
  }
  return 0
}

# Name the pin that drives an output through buffers and inverters
proc port_timing_driver {pin} {
  set net [[$pin term] net]
  while {$net ne "NULL"} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      break
    }
    set instance [get_cells -of_objects [lindex $drivers 0]]
    set cell [get_property $instance liberty_cell]
    if {$cell in {{} NULL} || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      return [get_full_name [lindex $drivers 0]]
    }
    set net [[lindex [get_pins -of_objects $instance -filter "direction == input"] 0] net]
  }
  return "no single driver"
}

# List every port with its class and its worst setup and hold path
# A port is untimed when it has no checked path for setup or for hold. The
# unconstrained path, if any, then shows where the timed path is lost.
proc port_timing {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set rows {}
  set pins [[sta::top_instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set direction [sta::pin_direction $pin]
    if {$direction ni {input output}} {
      continue
    }
    set name [get_full_name $pin]
    set port [get_ports $name]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set value [sta::pin_sim_logic_value $pin]

    if {$name in $clock_ports} {
      set class clock
    } elseif {$value in {0 1}} {
      set class case
    } elseif {$direction eq "input" && ![port_timing_read $pin]} {
      set class unread
    } elseif {[string match scan_* $name]} {
      set class scan
    } else {
      set class functional
    }

    set setup [port_timing_path $side $port -path_delay max]
    set hold [port_timing_path $side $port -path_delay min]
    set lost {}
    if {$setup eq {} || $hold eq {}} {
      set lost [port_timing_path $side $port -path_delay max -unconstrained]
      if {$lost eq {} && $direction eq "output"} {
        set lost [list {} [port_timing_driver $pin] $name]
      }
    }
    lappend rows [dict create name $name direction $direction class $class value $value \
      setup $setup hold $hold lost $lost]
  }
  $pins finish
  return $rows
}

# Print the listing and the count of each class
proc report_port_timing {rows} {
  set counts {}
  foreach row $rows {
    set timed [expr {[dict get $row setup] ne {} && [dict get $row hold] ne {}}]
    set key "[dict get $row class] [dict get $row direction] [expr {$timed ? "timed" : "untimed"}]"
    dict incr counts $key
    set line [list PORT [dict get $row name] [dict get $row direction] [dict get $row class] \
      [expr {$timed ? "timed" : "untimed"}]]
    foreach check {setup hold} {
      set path [dict get $row $check]
      if {$path eq {}} {
        lappend line "$check none"
      } else {
        lassign $path slack from to
        lappend line [format "%s %.2f %s -> %s" $check $slack $from $to]
      }
    }
    if {[dict get $row lost] ne {}} {
      lassign [dict get $row lost] slack from to
      if {$slack eq {}} {
        lappend line "no path, driven by $from"
      } else {
        lappend line "unconstrained $from -> $to"
      }
    }
    puts [join $line \t]
  }
  foreach key [lsort [dict keys $counts]] {
    puts "PORT_CLASS $key [dict get $counts $key]"
  }
}

# Problems for CI: a port that is neither a clock, nor an input that drives
# no logic, nor held by case analysis on a listed port must be timed for
# setup and hold, or for setup alone if it is a listed asynchronous input
proc port_timing_problems {rows held_ports {async_ports {}}} {
  set problems {}
  foreach row $rows {
    set name [dict get $row name]
    switch [dict get $row class] {
      clock -
      unread {
        continue
      }
      case {
        if {$name ni $held_ports} {
          lappend problems "$name is held at [dict get $row value] by case analysis, which only $held_ports may be"
        }
        continue
      }
    }
    set checks [expr {$name in $async_ports ? {setup} : {setup hold}}]
    foreach check $checks {
      if {[dict get $row $check] eq {}} {
        set problem "[dict get $row class] port $name has no timed $check path"
        lassign [dict get $row lost] slack from to
        if {$slack ne {}} {
          append problem ", only an unconstrained one from $from to $to"
        } elseif {$from ne {}} {
          append problem ", and no path from its driver $from"
        }
        lappend problems $problem
      }
    }
  }
  if {[llength $rows] == 0} {
    lappend problems "no port found"
  }
  return $problems
}
