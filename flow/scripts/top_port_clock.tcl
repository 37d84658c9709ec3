# Top port register clock feeds

set ::btc_port_feeds 0

proc btc_inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc btc_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Nets above a leaf buffer, each with the buffer that drives it
# The walk stops at a clock gate and at the root delay chain, because a
# leaf hung there loads the chain and moves every register of the top.
proc btc_feed_taps {leaf} {
  set taps {}
  set net [[$leaf findITerm A] getNet]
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
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $net
  }
  return $created
}

proc btc_remove_feed {created leaves original} {
  foreach leaf $leaves {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $original
  }
  foreach buffer [lreverse $created] {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Clock the late port registers on a feed of their own
# Late port registers are grouped by leaf, and leaves within reach (um) of
# each other form a cluster. Each cluster's leaf buffers are fed from the
# lowest net up their tree that clocks them no later than the mean, then
# delayed to the mean by buffers beside them.
proc btc_feed_port_registers {clock corner limit reach cell delay_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [mean_clock_arrival $clock $corner]

  # Group the late registers by leaf buffer
  set leaves {}
  set pins_of {}
  foreach pin [btc_port_register_clock_pins $clock] {
    if {[btc_clock_arrival $pin $clock $corner] - $mean <= $limit} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver == "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      puts "Port register [get_full_name $pin] is late behind a clock gate and keeps its leaf"
      continue
    }
    set leaf [$driver getInst]
    if {![dict exists $pins_of [$leaf getName]]} {
      lappend leaves $leaf
    }
    dict lappend pins_of [$leaf getName] $pin
  }

  # Cluster the leaves
  set clusters {}
  foreach leaf $leaves {
    set point [btc_inst_point $leaf]
    set index 0
    set joined 0
    foreach cluster $clusters {
      if {[btc_distance $point [btc_inst_point [lindex $cluster 0]]] <= $reach * $dbu} {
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
  puts [format "Port register feeds: %d leaves in %d clusters later than %.1f ps after the mean %.1f ps" \
    [llength $leaves] [llength $clusters] $limit $mean]

  foreach cluster $clusters {
    set pins {}
    foreach leaf $cluster {
      lappend pins {*}[dict get $pins_of [$leaf getName]]
    }
    set original [[[lindex $cluster 0] findITerm A] getNet]
    set shared 1
    foreach leaf $cluster {
      if {[[$leaf findITerm A] getNet] != $original} {
        set shared 0
      }
    }
    if {!$shared} {
      puts "Port register leaves [lmap leaf $cluster {$leaf getName}] hang on different nets and keep them"
      continue
    }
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
    set leaf_pins [lmap leaf $cluster {string cat [$leaf getName] /A}]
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
