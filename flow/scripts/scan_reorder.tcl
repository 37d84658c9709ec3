# Scan chain order by clock leaf

proc btc_scan_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "BUF*" $master] || [string match "HB*" $master]}]
}

# Scan inputs and scan outputs reached from a net through buffers
proc btc_scan_loads {net} {
  set loads {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] == "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] == "SI"} {
        lappend loads [list flop $iterm]
      } elseif {[btc_scan_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $loads
}

# Flops of a chain in shift order
proc btc_trace_scan_chain {block chain seen_name} {
  upvar 1 $seen_name seen
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    utl::error FLW 921 "chain $chain has no scan_in or scan_out port"
  }
  set net [$scan_in getNet]
  set where "scan_in\[$chain\]"
  set flops {}
  while {1} {
    if {$net == "NULL"} {
      utl::error FLW 922 "chain $chain is open after $where"
    }
    set loads [btc_scan_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 923 "chain $chain reaches [llength $loads] scan inputs or outputs after $where, expected one"
    }
    lassign [lindex $loads 0] kind load
    if {$kind == "port"} {
      if {[$load getName] != [$scan_out getName]} {
        utl::error FLW 924 "chain $chain ends on [$load getName]"
      }
      return $flops
    }
    set inst [$load getInst]
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      utl::error FLW 925 "chain $chain reaches $name, already reached on chain [dict get $seen $name]"
    }
    dict set seen $name $chain
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    set where $name
  }
}

# Clock path of a leaf net from the root, with the late arrival at each stage
proc btc_scan_clock_path {net} {
  set path {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set pin [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
    set path [linsert $path 0 [list [$inst getName] [get_property $pin arrival_max_rise]]]
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# Hold skew of a shift hop between two leaves
# Hold is checked with an early launch and a late capture below the two
# paths' last common stage. On a gated leaf of top-14 the early arrival at
# the slow corner read 13% below the late one, so that share of the launch
# path below the common stage is added to the difference in late arrival.
proc btc_scan_hop_skew {launch_path launch capture_path capture} {
  set common 0.0
  foreach launch_stage $launch_path capture_stage $capture_path {
    if {[lindex $launch_stage 0] ne [lindex $capture_stage 0]} {
      break
    }
    set common [lindex $launch_stage 1]
  }
  return [expr {$capture - $launch + 0.13 * ($launch - $common)}]
}

# Clock leaf changes and length of a chain
proc btc_scan_order_figures {flops dbu} {
  set changes 0
  set length 0
  set previous ""
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$previous != ""} {
      if {[[$inst findITerm CLK] getNet] != [[$previous findITerm CLK] getNet]} {
        incr changes
      }
      lassign [$previous getLocation] previous_x previous_y
      incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous $inst
  }
  return [list $changes [expr {$length / double($dbu)}]]
}

# Reorder every chain
proc btc_reorder_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $::env(REPORTS_DIR)/scan_reorder.txt w]
  puts $report "chain clock flops groups changes_before changes_after skewed_hops links_moved length_before_um length_after_um"
  set seen [dict create]
  set old_nets {}
  set arrivals [btc_flop_arrivals]
  dict for {port chains} $::env(SCAN_CHAINS) {
    foreach chain $chains {
      set flops [btc_trace_scan_chain $block $chain seen]
      if {[llength $flops] == 0} {
        utl::error FLW 926 "chain $chain holds no flop"
      }

      # Group the flops by clock leaf
      set groups [dict create]
      foreach inst $flops {
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf == "NULL"} {
          utl::error FLW 927 "scan flop [$inst getName] has no clock"
        }
        dict lappend groups [$leaf getName] $inst
      }

      # Walk the groups, each time on to the cheapest group's first flop
      # Each group keeps its own order, and the first flop stays first.
      # Walked by distance alone, the top's chains left 627 shift endpoints
      # under 10 ps of hold before repair, 517 of them with 80 to 110 ps of
      # clock skew on the check (top-14 tree). A hop with more than 10 ps of
      # hold skew is therefore priced as 50 um of wire plus 5 um for each ps
      # beyond. This left 47 such endpoints, and limits of 20 and 30 ps left
      # 218 and 502.
      set skew_limit 10.0
      set skew_cost 50.0
      set skew_weight 5.0
      set starts [dict create]
      set paths [dict create]
      dict for {leaf members} $groups {
        set first [lindex $members 0]
        dict set starts $leaf [list {*}[$first getLocation] [dict get $arrivals [string map {\\ {}} [$first getName]]]]
        dict set paths $leaf [btc_scan_clock_path [[$first findITerm CLK] getNet]]
      }
      set leaf [lindex [dict keys $groups] 0]
      set order {}
      set skewed_hops 0
      while {1} {
        set members [dict get $groups $leaf]
        lappend order {*}$members
        dict unset starts $leaf
        if {[dict size $starts] == 0} {
          break
        }
        set last [lindex $members end]
        lassign [$last getLocation] x y
        set launch [dict get $arrivals [string map {\\ {}} [$last getName]]]
        set launch_path [dict get $paths $leaf]
        set leaf ""
        dict for {candidate start} $starts {
          lassign $start start_x start_y capture
          set cost [expr {(abs($start_x - $x) + abs($start_y - $y)) / double($dbu)}]
          set excess [expr {[btc_scan_hop_skew $launch_path $launch [dict get $paths $candidate] $capture] - $skew_limit}]
          if {$excess > 0} {
            set cost [expr {$cost + $skew_cost + $skew_weight * $excess}]
          }
          if {$leaf == "" || $cost < $cheapest} {
            set leaf $candidate
            set cheapest $cost
            set cheapest_excess $excess
          }
        }
        if {$cheapest_excess > 0} {
          incr skewed_hops
        }
      }

      # Keep a synchronizer's first stage off the end of the chain
      set end [expr {[llength $order] - 1}]
      for {set index $end} {$index >= 0} {incr index -1} {
        if {![string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $order $index] getName]]} {
          break
        }
      }
      if {$index < 0} {
        utl::error FLW 928 "chain $chain holds only synchronizer first stages"
      }
      if {$index != $end} {
        set moved [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $moved
      }

      # Connect each moved flop's SI to the QN of its new predecessor
      # A flop whose predecessor stays keeps its scan input as it is.
      set before [dict create]
      set previous ""
      foreach inst $flops {
        dict set before [$inst getName] $previous
        set previous [$inst getName]
      }
      set entry [[[lindex $flops 0] findITerm SI] getNet]
      set previous ""
      set previous_net $entry
      set moved_links 0
      foreach inst $order {
        set scan_input [$inst findITerm SI]
        if {[dict get $before [$inst getName]] != $previous} {
          lappend old_nets [[$scan_input getNet] getName]
          $scan_input disconnect
          $scan_input connect $previous_net
          incr moved_links
        }
        set previous [$inst getName]
        set previous_net [[$inst findITerm QN] getNet]
      }

      # Move the scan output and its own buffers to the new last flop
      # The buffers next to the old last flop may drive its functional loads
      # too, so only the part that serves the scan output alone moves.
      if {[lindex $order end] != [lindex $flops end]} {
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
        $exit connect $previous_net
        incr moved_links
      }

      # Report the chain
      lassign [btc_scan_order_figures $flops $dbu] changes_before length_before
      lassign [btc_scan_order_figures $order $dbu] changes_after length_after
      set group_count [dict size $groups]
      puts [format "Scan chain %s on %s: %d flops, %d leaf groups, leaf changes %d before and %d after, %d hops over %.0f ps of hold skew, %d links moved, length %.0f um before and %.0f um after" \
        $chain $port [llength $order] $group_count $changes_before $changes_after $skewed_hops $skew_limit $moved_links $length_before $length_after]
      puts $report [format "%s %s %d %d %d %d %d %d %.1f %.1f" \
        $chain $port [llength $order] $group_count $changes_before $changes_after $skewed_hops $moved_links $length_before $length_after]
    }
  }
  close $report

  # Remove the buffers and nets left without loads
  # A net is looked up by name each time, since one buffer can feed
  # several of the old scan inputs.
  set removed_buffers 0
  set removed_nets 0
  set names [lsort -unique $old_nets]
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net == "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver != "NULL"} {
      set inst [$driver getInst]
      if {![btc_scan_buffer $inst]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      if {$input != "NULL"} {
        lappend names [$input getName]
      }
      odb::dbInst_destroy $inst
      incr removed_buffers
    }
    odb::dbNet_destroy $net
    incr removed_nets
  }
  puts "Scan reorder: $removed_buffers buffers and $removed_nets nets left without loads removed"

  estimate_parasitics -placement
  report_worst_slack -min
}
