# Engine clock tree completion

# Collect the leaf nets below a clock net that clock flops
# Leaves that feed only clock gates arrive a gate and a subtree early.
proc btc_clock_leaves {net} {
  set leaves {}
  set branches [list $net]
  while {[llength $branches]} {
    set branches [lassign $branches branch]
    set leaf 0
    foreach iterm [$branch getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "BUF*" $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend branches [$output getNet]
          }
        }
      } elseif {[string match "*DFF*" $master] || [string match "SDF*" $master]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $branch
    }
  }
  return $leaves
}

# Find where a net's driver stands
proc btc_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return {}
}

# Hang the memories' clock pins on the nearest register leaf
set block [ord::get_db_block]
foreach {iterm net_name} $::btc_memory_clocks {
  set root [$block findNet $net_name]
  if {$root == "NULL"} {
    error "Clock net $net_name is gone after the tree"
  }
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best ""
  set best_distance 0
  foreach leaf [btc_clock_leaves $root] {
    set xy [btc_driver_xy $leaf]
    if {![llength $xy]} {
      continue
    }
    set distance [expr {abs([lindex $xy 0] - $x) + abs([lindex $xy 1] - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "No leaf of $net_name for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts "Memory clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
    [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}

# Read the constraints again with the tree built
# Port delays then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(BTC_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
