# The tree's port-register set before it counted the scan and reset ports
# (flow/scripts/clock_tree_tune.tcl at commit f52f67c), kept as the
# case on which the port-register check must fail.

# Clock pins of a clock's registers on port paths
# Scan and reset ports are left out, since in the functional mode they reach
# every flop or none through timed paths, and so are macros.
proc btc_port_register_clock_pins {clock} {
  set registers {}
  foreach cell [all_registers -edge_triggered -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst != "NULL" && ![[$inst getMaster] isBlock]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  set skip {scan_* rst_n hresetn}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set keep 1
    foreach pattern $skip {
      if {[string match $pattern [get_full_name $port]]} {
        set keep 0
      }
    }
    if {$keep} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match "scan_*" [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set cells [concat \
    [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]]
  set pins {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $registers $name] || [dict exists $pins $name]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        dict set pins $name $pin
      }
    }
  }
  return [dict values $pins]
}
