# Top port register clock feeds

set ::btc_port_feeds 0

# Count the flops at the top's scan ports as port registers
# Sign-off times scan_in and scan_out of the top's chains against their
# clocks in the functional mode, so the first and last flop of each chain
# must clock within the port band too. The shared list leaves every scan
# port out and is kept for the engine, whose tree it also serves. The ends
# count once btc_scan_ends is set, after the scan reorder has chosen them.
set ::btc_scan_ends 0
if {[info commands btc_functional_port_register_clock_pins] eq ""} {
  rename btc_port_register_clock_pins btc_functional_port_register_clock_pins
}

proc btc_port_register_clock_pins {clock} {
  set pins {}
  foreach pin [btc_functional_port_register_clock_pins $clock] {
    dict set pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  if {!$::btc_scan_ends} {
    return [dict values $pins]
  }
  set registers {}
  foreach cell [all_registers -edge_triggered -clock $clock] {
    dict set registers [get_full_name $cell] 1
  }
  set ends [concat \
    [get_fanout -from [get_ports scan_in*] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports scan_out*] -startpoints_only -only_cells]]
  foreach cell $ends {
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    if {![dict exists $registers $name] || [dict exists $pins $name] || $inst == "NULL" || [[$inst getMaster] isBlock]} {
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

proc btc_inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc btc_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Clock input of a feed unit: a clock gate's CLK, a leaf buffer's A
proc btc_feed_input {unit} {
  if {[string match "ICG*" [[$unit getMaster] getName]]} {
    return [$unit findITerm CLK]
  }
  return [$unit findITerm A]
}

# The cell whose clock input a feed moves for a late port register
# Below a clock gate the builder balances the gate's own tree, and a feed of
# its leaves would have to pass the gate, so the gate moves with its whole
# tree. Any other register moves with its leaf buffer. Returns "" for a
# register clocked through another kind of cell.
proc btc_feed_unit {pin} {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver == "NULL"} {
    return ""
  }
  set leaf [$driver getInst]
  set inst $leaf
  while {1} {
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      return $inst
    }
    if {![string match "BUF*" $master]} {
      return [expr {$inst == $leaf ? "" : $leaf}]
    }
    set above [[[$inst findITerm A] getNet] getFirstOutput]
    if {$above == "NULL"} {
      return $leaf
    }
    set inst [$above getInst]
  }
}

# Nets above a feed unit, each with the buffer that drives it
# The walk stops at a clock gate and at the root delay chain, because a
# leaf hung there loads the chain and moves every register of the top.
proc btc_feed_taps {leaf} {
  set taps {}
  set net [[btc_feed_input $leaf] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]] || [string match "clock_root_delay*" [$inst getName]]} {
      break
    }
    lappend taps [list $net $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $taps
}

# Midpoint arrivals of a cluster's port registers against the mean
proc btc_cluster_offsets {pins clock corner mean} {
  set offsets {}
  foreach pin $pins {
    lappend offsets [expr {[btc_clock_arrival $pin $clock $corner] - $mean}]
  }
  return $offsets
}

# Feed the leaf buffers from a tap net along the tree's own path
# Buffers go at the tree's buffers between the tap and the leaves, which sit
# in the channels, one every spacing (um) of path at most.
proc btc_build_feed {tap_net path leaves cell spacing} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set limit [expr {$spacing * [$block getDbUnitsPerMicron]}]
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    lassign [btc_inst_point $leaf] x y
    incr sum_x $x
    incr sum_y $y
  }
  set cluster [list [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]]

  # Pick the points from the tap down
  set points [list [btc_inst_point [lindex $path 0]]]
  set last [lindex $points 0]
  set previous $last
  foreach inst [lrange $path 1 end] {
    set point [btc_inst_point $inst]
    if {[btc_distance $last $point] > $limit} {
      if {$previous != $last} {
        lappend points $previous
        set last $previous
      }
    }
    set previous $point
  }
  if {[btc_distance $last $cluster] > $limit && $previous != $last} {
    lappend points $previous
  }

  # Chain the buffers
  set created {}
  set net $tap_net
  foreach point $points {
    incr ::btc_port_feeds
    set buffer [odb::dbInst_create $block $master "clkbuf_port_feed_$::btc_port_feeds"]
    set output [odb::dbNet_create $block "clknet_port_feed_$::btc_port_feeds"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [lindex $point 0] [lindex $point 1]
    $buffer setPlacementStatus PLACED
    lappend created $buffer
    set net $output
  }
  foreach leaf $leaves {
    [btc_feed_input $leaf] disconnect
    [btc_feed_input $leaf] connect $net
  }
  return $created
}

proc btc_remove_feed {created leaves original} {
  foreach leaf $leaves {
    [btc_feed_input $leaf] disconnect
    [btc_feed_input $leaf] connect $original
  }
  foreach buffer [lreverse $created] {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Clock the late port registers on a feed of their own
# Late port registers are grouped by feed unit (btc_feed_unit), and units of
# one kind on one clock net within reach (um) of each other form a cluster,
# so that every unit of a cluster has the same tree above it and the same
# cells below it. Each cluster's units are fed from the lowest net up their
# tree that clocks them no later than the mean, then delayed to the mean by
# buffers beside them.
proc btc_feed_port_registers {clock corner limit reach cell delay_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [mean_clock_arrival $clock $corner]

  # Group the late registers by feed unit
  set leaves {}
  set pins_of {}
  foreach pin [btc_port_register_clock_pins $clock] {
    if {[btc_clock_arrival $pin $clock $corner] - $mean <= $limit} {
      continue
    }
    set leaf [btc_feed_unit $pin]
    if {$leaf eq ""} {
      puts "Port register [get_full_name $pin] is late behind a cell that no feed passes and keeps its clock"
      continue
    }
    if {![dict exists $pins_of [$leaf getName]]} {
      lappend leaves $leaf
    }
    dict lappend pins_of [$leaf getName] $pin
  }

  # Cluster the units
  set clusters {}
  foreach leaf $leaves {
    set point [btc_inst_point $leaf]
    set input [btc_feed_input $leaf]
    set index 0
    set joined 0
    foreach cluster $clusters {
      set first [lindex $cluster 0]
      if {[btc_distance $point [btc_inst_point $first]] <= $reach * $dbu &&
          [$input getNet] == [[btc_feed_input $first] getNet] &&
          [$input getMTerm] == [[btc_feed_input $first] getMTerm]} {
        lset clusters $index [concat $cluster [list $leaf]]
        set joined 1
        break
      }
      incr index
    }
    if {!$joined} {
      lappend clusters [list $leaf]
    }
  }
  puts [format "Port register feeds: %d units in %d clusters later than %.1f ps after the mean %.1f ps" \
    [llength $leaves] [llength $clusters] $limit $mean]

  foreach cluster $clusters {
    set pins {}
    foreach leaf $cluster {
      lappend pins {*}[dict get $pins_of [$leaf getName]]
    }
    set original [[btc_feed_input [lindex $cluster 0]] getNet]
    set before [btc_cluster_offsets $pins $clock $corner $mean]

    # Try the taps from the leaves up
    set taps [btc_feed_taps [lindex $cluster 0]]
    set path {}
    set chosen ""
    foreach tap [lrange $taps 1 end] level [lrange $taps 0 end-1] {
      set path [concat [list [lindex $level 1]] $path]
      lassign $tap net driver
      set created [btc_build_feed $net $path $cluster $cell 60]
      btc_estimate
      set offsets [btc_cluster_offsets $pins $clock $corner $mean]
      set average [btc_mean $offsets]
      puts [format "  tap %s: %d buffers, port registers %.1f to %.1f ps from the mean" \
        [$net getName] [llength $created] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
      if {$average <= 0.0} {
        set chosen $net
        break
      }
      btc_remove_feed $created $cluster $original
    }
    if {$chosen eq ""} {
      btc_estimate
      puts "Port register leaves [lmap leaf $cluster {$leaf getName}]: no tap clocks them early enough"
      continue
    }

    # Delay the cluster to the mean
    set leaf_pins [lmap leaf $cluster {string cat [$leaf getName] / [[[btc_feed_input $leaf] getMTerm] getName]}]
    set start [get_property [get_pins [lindex $leaf_pins 0]] arrival_max_rise]
    set point [btc_inst_point [lindex $cluster 0]]
    set location [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu) + 1.0}]]
    set count [btc_delay_pins $leaf_pins [expr {$start - [btc_mean $offsets]}] $delay_cell $location port_clock_delay]
    set after [btc_cluster_offsets $pins $clock $corner $mean]
    puts [format "Port registers on %s: %d from %.1f to %.1f ps, fed from %s with %d delay buffers, now %.1f to %.1f ps from the mean" \
      [join [lmap leaf $cluster {$leaf getName}] ", "] [llength $pins] \
      [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] [$chosen getName] $count \
      [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
  }
}

# Remove the scan buffers left without loads, from a net back to its flop
proc btc_remove_unloaded_scan_buffers {net} {
  while {$net != "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![btc_scan_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Nearest flop to a point inside a leaf group, clocked within a tenth of the limit
# Moving such a flop leaves its neighbours on one leaf, so the chain gains
# leaf changes only where the flop is put. Returns its index or "".
proc btc_scan_candidate {flops point clock corner mean limit} {
  set candidates {}
  for {set index 1} {$index < [llength $flops] - 2} {incr index} {
    set inst [lindex $flops $index]
    set leaf [[$inst findITerm CLK] getNet]
    if {[[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet] != $leaf ||
        [[[lindex $flops [expr {$index + 1}]] findITerm CLK] getNet] != $leaf ||
        [string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} {
      continue
    }
    lappend candidates [list [btc_distance [btc_inst_point $inst] $point] $index]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set index [lindex $candidate 1]
    set pin [get_pins "[[lindex $flops $index] getName]/CLK"]
    if {abs([btc_clock_arrival $pin $clock $corner] - $mean) <= 0.1 * $limit} {
      return $index
    }
  }
  return ""
}

# Take a flop out of its chain and join its neighbours
# Returns the nets that fed its scan input and its successor's.
proc btc_take_scan_flop {flops index} {
  set moved [lindex $flops $index]
  set after [[lindex $flops [expr {$index + 1}]] findITerm SI]
  set old_nets [list [$after getNet] [[$moved findITerm SI] getNet]]
  $after disconnect
  $after connect [[[lindex $flops [expr {$index - 1}]] findITerm QN] getNet]
  [$moved findITerm SI] disconnect
  return $old_nets
}

proc btc_clock_offset {inst clock corner mean} {
  return [expr {[btc_clock_arrival [get_pins "[$inst getName]/CLK"] $clock $corner] - $mean}]
}

# Start and end each top chain on a flop clocked near the mean
# Sign-off times scan_in and scan_out in the functional mode and counts the
# first and last flop of each chain among the port registers. The reorder
# ends a chain with the last leaf group that its walk reaches, often a stray
# flop alone on a leaf, and keeps the first flop of the stitch, which the
# port register placement may have fixed far from scan_in. A last flop
# further than the limit (ps) from the mean gets a flop near the mean after
# it, and a first flop out of the limit or further than the reach (um) from
# scan_in gets the nearest flop near the mean before it, if that one stands
# nearer the pin or the first flop is out of the limit.
proc btc_end_scan_chains {clock corner limit reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [mean_clock_arrival $clock $corner]
  set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  foreach chain [dict get $::env(SCAN_CHAINS) $source] {
    set seen [dict create]
    set flops [btc_trace_scan_chain $block $chain seen]
    set last [lindex $flops end]
    set offset [btc_clock_offset $last $clock $corner $mean]
    if {abs($offset) <= $limit} {
      puts [format "Scan chain %s ends on %s, %.1f ps from the mean" $chain [$last getName] $offset]
    } elseif {[set index [btc_scan_candidate $flops [btc_inst_point $last] $clock $corner $mean $limit]] eq ""} {
      puts [format "Scan chain %s ends on %s, %.1f ps from the mean, and no flop near the mean can follow it" \
        $chain [$last getName] $offset]
    } else {
      set moved [lindex $flops $index]
      set old_nets [btc_take_scan_flop $flops $index]

      # Hand the scan output and its own buffers over
      # The buffers next to the old last flop may drive its functional loads
      # too, so only the part that serves the scan output alone moves.
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      set exit $scan_out
      set net [$scan_out getNet]
      while {1} {
        set driver [$net getFirstOutput]
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$driver == "NULL" || $loads != 1 || ![btc_scan_buffer [$driver getInst]]} {
          break
        }
        set exit [[$driver getInst] findITerm A]
        set net [$exit getNet]
      }
      $exit disconnect
      $exit connect [[$moved findITerm QN] getNet]
      [$moved findITerm SI] connect [[$last findITerm QN] getNet]
      foreach name [lmap net $old_nets {$net getName}] {
        btc_remove_unloaded_scan_buffers [$block findNet $name]
      }
      btc_estimate
      puts [format "Scan chain %s ended on %s, %.1f ps from the mean, after %s at %.1f ps, %.1f um apart" \
        $chain [$moved getName] [btc_clock_offset $moved $clock $corner $mean] [$last getName] $offset \
        [expr {[btc_distance [btc_inst_point $moved] [btc_inst_point $last]] / double($dbu)}]]
    }

    # Put a flop near scan_in at the head
    # The scan input comes straight from the port, and the buffers that led
    # to the old first flop are removed.
    set seen [dict create]
    set flops [btc_trace_scan_chain $block $chain seen]
    set first [lindex $flops 0]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
    set pin [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set offset [btc_clock_offset $first $clock $corner $mean]
    set distance [expr {[btc_distance [btc_inst_point $first] $pin] / double($dbu)}]
    if {abs($offset) <= $limit && $distance <= $reach} {
      puts [format "Scan chain %s starts on %s, %.1f ps from the mean, %.1f um from scan_in" \
        $chain [$first getName] $offset $distance]
      continue
    }
    set index [btc_scan_candidate $flops $pin $clock $corner $mean $limit]
    if {$index eq "" || ([btc_distance [btc_inst_point [lindex $flops $index]] $pin] / double($dbu) >= $distance &&
                         abs($offset) <= $limit)} {
      puts [format "Scan chain %s starts on %s, %.1f ps from the mean, %.1f um from scan_in, and no flop nearer the pin and the mean can go before it" \
        $chain [$first getName] $offset $distance]
      continue
    }
    set moved [lindex $flops $index]
    set old_nets [btc_take_scan_flop $flops $index]
    lappend old_nets [[$first findITerm SI] getNet]
    [$first findITerm SI] disconnect
    [$first findITerm SI] connect [[$moved findITerm QN] getNet]
    [$moved findITerm SI] connect [$scan_in getNet]
    foreach name [lmap net $old_nets {$net getName}] {
      btc_remove_unloaded_scan_buffers [$block findNet $name]
    }
    btc_estimate
    puts [format "Scan chain %s starts on %s, %.1f ps from the mean, %.1f um from scan_in, before %s at %.1f ps and %.1f um" \
      $chain [$moved getName] [btc_clock_offset $moved $clock $corner $mean] \
      [expr {[btc_distance [btc_inst_point $moved] $pin] / double($dbu)}] [$first getName] $offset $distance]
  }
}
