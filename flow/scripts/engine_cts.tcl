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
set memory_leaves 0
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
  # Give the memory a leaf buffer of its own beside the leaf's driver
  # Hung on the leaf net itself, its pin lengthened the net and slowed the
  # clock edge at the leaf's registers past the slew limit (engine-08).
  set driver [[$best getFirstOutput] getInst]
  if {![string match "BUF*" [[$driver getMaster] getName]]} {
    $iterm connect $best
    puts "Memory clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
    continue
  }
  incr memory_leaves
  set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_memory_$memory_leaves"]
  set net [odb::dbNet_create $block "clknet_memory_$memory_leaves"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts "Memory clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on a copy of\
    [$driver getName], [format %.1f [expr {$best_distance / 1000.0}]] um from it"
}

# Read the constraints again with the tree built
# Port delays then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(BTC_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Even out the tree before repair
# The tree builder's delay chains clocked the free-running port registers
# and the registers on the idle gate's own net 50 to 70 ps after the mean
# (engine-08), which broke the port-register skew and cost setup. Its
# leaves also left 15 clock pins over the clock slew limit.
# The slew limit here is 40 ps at the slow corner against the sign-off's
# 60 ps at the typical corner: routed, a leaf that the placement estimate
# put at 45.0 ps read 76.0 ps at the slow corner (engine-11), and one at
# 52.5 ps read 62.8 ps at the typical corner (top-12).
source $::env(BTC_ROOT)/flow/scripts/clock_tree_tune.tcl
btc_balance_delay_chains
btc_repair_clock_slew 40
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Order the scan chains by clock leaf
# Flops on one leaf share their clock, so their shift paths need no hold
# buffers against the skew between leaves.
source $::env(BTC_ROOT)/flow/scripts/scan_reorder.tcl
btc_reorder_scan_chains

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
