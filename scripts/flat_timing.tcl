# Flat timing of the top with its engines

proc step {message} {
  puts "FLAT_STEP $message"
  flush stdout
}

set corner $::env(FLAT_CORNER)
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set engine_view [expr {[info exists ::env(FLAT_ENGINE_VIEW)] ? $::env(FLAT_ENGINE_VIEW) : ""}]

# Read the libraries of the corner
step "reading [llength $::env(FLAT_LIBERTY)] Liberty files of the $corner corner"
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# Read and link the netlists
# With an engine view the engines are cells of that Liberty, which lets
# the same session time the top as its own sign-off does.
if {$engine_view ne ""} {
  step "reading the engine view $engine_view"
  read_liberty $engine_view
} else {
  step "reading $::env(FLAT_ENGINE_NETLIST)"
  read_verilog $::env(FLAT_ENGINE_NETLIST)
}
step "reading $::env(FLAT_TOP_NETLIST)"
read_verilog $::env(FLAT_TOP_NETLIST)
link_design btc_top
foreach instance $::env(FLAT_ENGINE_INSTANCES) {
  set found [get_cells -quiet $instance]
  if {[llength $found] != 1 || [get_property $found ref_name] ne "btc_engine"} {
    error "no btc_engine instance $instance in the top"
  }
}

# Read the parasitics of each level
step "spef begin"
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_ENGINE_SPEF) ne "" && $engine_view eq ""} {
  foreach instance $::env(FLAT_ENGINE_INSTANCES) {
    read_spef -path $instance $::env(FLAT_ENGINE_SPEF)
  }
}
step "spef end"

# Sort the drivers that have no parasitics
# A driver whose pin has no net, or whose net reaches no load, has no wire
# to extract: the clock tree's dummy loads leave their outputs open, and
# spare tie cells, unused input ports and sinkless buffers drive one-pin
# nets that the router skips. Any other unannotated driver is a fault.
proc driver_loads {pin} {
  set net [$pin net]
  set term [$pin term]
  if {$net eq "NULL" && $term ne "NULL"} {
    set net [$term net]
  }
  if {$net eq "NULL"} {
    return -1
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

step "annotation begin"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listing [open $::env(FLAT_UNANNOTATED) w]
set counts [dict create no_net 0 no_load 0 wired 0 unresolved 0]
set reasons [dict create \
  no_net "no net on the pin, so nothing to extract" \
  no_load "the net reaches no load, so the router drew no wire" \
  wired "the net has loads but no parasitics" \
  unresolved "no such pin in the design"]
set in_list 0
set partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partially]} {
    puts $line
    puts $listing $line
    set in_list [expr {$partially eq ""}]
    continue
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {!$in_list} {
    puts $listing $line
    if {[regexp {^ (\S+)$} $line -> name] && [incr partial] <= 10} {
      puts "FLAT_PARTIAL $name"
    }
    continue
  }
  set name [string trim $line]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set class unresolved
  } else {
    set loads [driver_loads $pin]
    set class [expr {$loads < 0 ? "no_net" : ($loads == 0 ? "no_load" : "wired")}]
  }
  dict incr counts $class
  puts $listing "$class\t$name\t[dict get $reasons $class]"
  if {$class in {wired unresolved} && [dict get $counts $class] <= 10} {
    puts "FLAT_UNANNOTATED $class $name"
  }
}
close $listing
puts "FLAT_ANNOTATION $counts"
step "annotation end"

# Constrain the mode
# The clocks are propagated once the tree exists; a dry run on synthesized
# netlists keeps them ideal.
if {!$::env(FLAT_DRY_RUN)} {
  set ::clock_tree_built 1
}
step "sdc begin"
read_sdc $::env(FLAT_SDC)
step "sdc end"
if {!$::env(FLAT_DRY_RUN)} {
  set_propagated_clock [all_clocks]
}

# Give the engines' memories the derate of their typical-only views
# The top's constraints name only its own macros, while the engines' own
# constraints give these two 10% as well.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */fakeregfile_64x64]

# Report the corner's check
step "timing $check at the $corner corner"
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {input_pins slew cap} > $::env(FLAT_PATHS)
set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
puts [format "FLAT_RESULT %s wns %.2f tns %.2f" $check $wns $tns]

# Write the slack at each engine port
# An input port's slack is the worst over the leaf loads inside the engine
# and an output port's over the leaf loads outside it, since a hierarchical
# pin has no slack of its own. With an engine view the cell's pin is itself
# the load inside. A port that carries a clock is marked, since its slack is
# that of every path clocked through it.
if {[info exists ::env(FLAT_PORT_SLACK)] && $::env(FLAT_PORT_SLACK) ne ""} {
  step "port slack begin"
  set table [open $::env(FLAT_PORT_SLACK) w]
  puts $table "instance\tport\tdirection\tslack\tslew\tloads\tclock"
  foreach instance $::env(FLAT_ENGINE_INSTANCES) {
    foreach port_pin [get_pins $instance/*] {
      set port [string range [get_full_name $port_pin] [string length $instance/] end]
      set direction [get_property $port_pin direction]
      set net [$port_pin net]
      set term [$port_pin term]
      if {$net eq "NULL" && $term ne "NULL"} {
        set net [$term net]
      }
      set slack INF
      set slew 0.0
      set loads 0
      set clock 0
      set drivers {}
      if {$net ne "NULL"} {
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
          set pin [$pins next]
          set inside [string match "$instance/*" [get_full_name $pin]]
          if {[$pin is_driver] && [$pin is_leaf]} {
            lappend drivers $pin
          }
          if {![$pin is_load] || $inside != ($direction eq "input")} {
            continue
          }
          incr loads
          if {[sta::is_clock $pin]} {
            set clock 1
          }
          set pin_slack [get_property $pin slack_$side]
          if {$pin_slack ne "INF" && ($slack eq "INF" || $pin_slack < $slack)} {
            set slack $pin_slack
          }
          if {$direction eq "input"} {
            set slew [expr {max($slew, [get_property $pin slew_$side])}]
          }
        }
        $pins finish
      }

      # Give an output the slew of its driver
      if {$direction ne "input"} {
        foreach pin $drivers {
          set slew [expr {max($slew, [get_property $pin slew_$side])}]
        }
      }
      if {$slack ne "INF"} {
        set slack [format %.2f $slack]
      }
      puts $table [join [list $instance $port $direction $slack [format %.2f $slew] $loads $clock] \t]
    }
  }
  close $table
  step "port slack end"
}
