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

# Bring the port registers within the target of the mean
# The top is built against views written from this database, so the port
# registers' clock arrivals are final here and routing alone may move them.
# The target leaves room under the 45.45 ps limit for that.
set port_target $::env(ENGINE_TREE_PORT_SKEW_PS)
btc_trim_port_chains core_clk slow $port_target
btc_advance_port_registers core_clk slow $port_target BUFx4_ASAP7_75t_L
btc_balance_port_registers core_clk slow $port_target BUFx2_ASAP7_75t_L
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

# Bring the port registers within the target again
# Hold repair adds about 6,900 buffers and placement then moves cells by up
# to 22 um, which took the worst port register from 29.5 to 57.5 ps after
# the mean (first tree trial on the engine-14 placement). This pass works on
# the legal placement, and the repair after it sees only the few paths that
# the moved clock edges changed. It aims 10 ps inside the target, because
# that repair still moved the mean by 8.5 ps and the worst register from
# 28.2 to 36.7 ps (second trial).
set port_aim [expr {$port_target - 10.0}]
proc btc_port_register_pass {aim} {
  btc_trim_port_chains core_clk slow $aim
  btc_advance_port_registers core_clk slow $aim BUFx4_ASAP7_75t_L
  btc_balance_port_registers core_clk slow $aim BUFx2_ASAP7_75t_L
  btc_repair_clock_slew 40
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
btc_port_register_pass $port_aim

# Check the port skew as sign-off counts it
# A tree that still misses the target after a third pass is reported in
# port_skew_miss.txt and the build goes on, because sign-off judges the
# routed skew against the limit and a stopped build leaves nothing else to
# read. The first clean build of this tree ended its second pass at 37.2 ps
# against 30.45 ps.
file delete $::env(REPORTS_DIR)/port_skew_miss.txt
if {[catch {btc_check_port_skew core_clk slow $port_target} message]} {
  puts "Port skew: $message, balancing a third time"
  btc_port_register_pass $port_aim
  if {[catch {btc_check_port_skew core_clk slow $port_target} message]} {
    puts "Port skew MISS: $message; the build goes on and sign-off judges the routed skew"
    set miss [open $::env(REPORTS_DIR)/port_skew_miss.txt w]
    puts $miss $message
    close $miss
  }
}

# Protect the port paths from later repair
# Every later repair and the ECO leave these cells and nets as they are, and
# the list written here is what later databases are compared against.
lassign [btc_port_paths core_clk] port_cells port_nets
btc_protect_port_paths $port_cells $port_nets
btc_write_port_paths $::env(RESULTS_DIR)/4_cts_port_paths.tsv $port_cells $port_nets
