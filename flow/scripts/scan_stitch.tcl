# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input != "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm == ""} {
      return ""
    }
  }
  return ""
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Sort the scan flops of each clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $::env(SCAN_CHAINS) $port]} {
    utl::error FLW 904 "scan flop [$inst getName] is clocked from '$port', which has no chain"
  }
  if {[[$inst findITerm SI] getNet] != "NULL"} {
    utl::error FLW 905 "scan flop [$inst getName] is stitched already"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {port chains} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $port]} {
    utl::error FLW 906 "no scan flop on clock $port"
  }

  # Cut the domain into horizontal bands of equal count, one a chain
  set flops [lsort -integer -index 2 [dict get $domains $port]]
  set count [llength $flops]
  set chain_count [llength $chains]
  for {set band 0} {$band < $chain_count} {incr band} {
    set chain [lindex $chains $band]
    set first [expr {$band * $count / $chain_count}]
    set last [expr {($band + 1) * $count / $chain_count - 1}]
    set members [lrange $flops $first $last]

    # Run east through the upper half and back west through the lower half
    # so that both ends of the chain lie near the west edge.
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -increasing -index 1 [lrange $members $half end]]
    set order [concat $upper $lower]

    # Keep a synchronizer's first stage off the end of the chain
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $order $index 0] getName]]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 907 "chain $chain holds only synchronizer first stages"
    }
    if {$index != $end} {
      set moved [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $moved
    }

    # Connect scan_in, each flop's QN to the next SI, and the last QN to scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in == "NULL" || $scan_out == "NULL"} {
      utl::error FLW 908 "chain $chain has no scan_in or scan_out port"
    }
    set previous [$scan_in getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach member $order {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }

    # Replace the constant that drove scan_out in the RTL
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old_net != "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old_net
      }
    }

    set head [[lindex $order 0 0] getName]
    set tail [[lindex $order end 0] getName]
    puts "Scan chain $chain on $port: [llength $order] flops, $head to $tail"
    puts $report "$chain $port [llength $order] $head $tail"
  }
}
close $report
