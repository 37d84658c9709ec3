# Clock nets after global routing

# List the clock nets that the timer knows
proc btc_clock_nets {} {
  set nets {}
  foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  set expected 0
  foreach net [[ord::get_db_block] getNets] {
    incr expected [expr {[$net getSigType] eq "CLOCK"}]
  }
  if {[llength $nets] != $expected} {
    error "the timer finds [llength $nets] of the database's $expected clock nets"
  }
  return $nets
}

# Estimate every clock net again with the tree's own values
# The placement estimate gives the signal values to a clock net that drives
# registers and the clock values to the nets above it, so both are swapped
# for the tree's values during the estimate and put back after it.
proc btc_estimate_clock_nets {} {
  set nets [btc_clock_nets]
  set saved {}
  foreach scene [sta::scenes] {
    lappend saved $scene [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene] \
      [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene]
  }

  set_wire_rc -signal {*}[btc_clock_wire_args leaf]
  set_wire_rc -clock {*}[btc_clock_wire_args nonleaf]
  foreach net $nets {
    est::estimate_parasitic_net $net
  }

  foreach {scene signal_res signal_cap clock_res clock_cap} $saved {
    est::set_h_wire_signal_rc_cmd $scene $signal_res $signal_cap
    est::set_v_wire_signal_rc_cmd $scene $signal_res $signal_cap
    est::set_h_wire_clk_rc_cmd $scene $clock_res $clock_cap
    est::set_v_wire_clk_rc_cmd $scene $clock_res $clock_cap
  }
  sta::delays_invalid
  puts "Clock estimate: [llength $nets] clock nets from placement with the tree's values"
}

proc btc_clock_wire_args {class} {
  set values [dict get $::btc_clock_wire_rc $class]
  return [list -h_resistance [dict get $values h_res] -h_capacitance [dict get $values h_cap] \
    -v_resistance [dict get $values v_res] -v_capacitance [dict get $values v_cap]]
}

# Follow every whole global-route estimate with the clock estimate
# An estimate written to a SPEF file is left alone, so that the file and
# the timer hold the same values.
if {[info commands btc_estimate_parasitics] eq ""} {
  rename estimate_parasitics btc_estimate_parasitics
  proc estimate_parasitics {args} {
    btc_estimate_parasitics {*}$args
    if {"-global_routing" in $args && "-spef_file" ni $args} {
      btc_estimate_clock_nets
    }
  }
}
