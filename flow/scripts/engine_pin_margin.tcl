# Hold margin at the engine pins

proc btc_engine_margin_pins {} {
  sta::worst_slack_cmd min
  set pins [dict create]
  set gates 0
  foreach engine $::env(ENGINES) {
    dict set pins $engine/clk [get_pins $engine/clk]
    set outputs [get_pins -of_objects [get_cells $engine] -filter "direction == output"]
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
      if {[$endpoint is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $endpoint]
      set clocks {}
      set gate 0
      foreach pin [get_pins -of_objects $cell] {
        if {![sta::is_clock $pin]} {
          continue
        }
        if {[get_property $pin direction] eq "input"} {
          lappend clocks $pin
        } else {
          set gate 1
        }
      }
      # Leave clock gates out
      # An uncertainty on a gate's clock pin reaches every register behind it.
      if {$gate} {
        incr gates
        continue
      }
      foreach pin $clocks {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  puts "Engine pin margin: [dict size $pins] clock pins, $gates clock gates fed by the engines keep the usual margin"
  return [dict values $pins]
}

proc btc_clock_hold_uncertainty {} {
  set path [file join $::env(OBJECTS_DIR) engine_pin_margin.sdc]
  write_sdc -no_timestamp $path
  set stream [open $path]
  set text [read $stream]
  close $stream
  set largest 0.0
  foreach {line value} [regexp -all -inline -line {^set_clock_uncertainty (?:-hold )?([-0-9.eE]+) } $text] {
    set largest [expr {max($largest, $value)}]
  }
  return $largest
}

if {[info commands btc_repair_timing] eq ""} {
  rename repair_timing_helper btc_repair_timing
  proc repair_timing_helper {args} {
    set pins [btc_engine_margin_pins]
    set clock [btc_clock_hold_uncertainty]
    set extra [expr {15 + $::env(ENGINE_PIN_ALLOWANCE_PS) - $::env(HOLD_SLACK_MARGIN)}]
    puts [format "Engine pin margin: %.1f ps hold uncertainty, %.1f ps of the clocks and %.1f ps above the repair's margin" \
      [expr {$clock + $extra}] $clock $extra]
    set_clock_uncertainty -hold [expr {$clock + $extra}] $pins
    btc_repair_timing {*}$args
    unset_clock_uncertainty -hold $pins
  }
}
