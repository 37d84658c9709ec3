# Clock tree tuning

# Parasitics for the tuning steps
# A routed database is tuned with its global-route estimate.
if {![info exists ::btc_parasitics]} {
  set ::btc_parasitics -placement
}
set ::btc_port_leaves 0

proc btc_estimate {} {
  estimate_parasitics {*}$::btc_parasitics
}

# Arrival at every flop's clock pin, by instance name
proc btc_flop_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {[string match "*u_macro" $inst]} {
      continue
    }
    dict set arrivals $inst [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# Clock arrival at a register as sign-off measures it
# The mean of mean_clock_arrival is of the midpoints between each register's
# early and late arrival at the corner, so a register is compared by its own
# midpoint. Its late arrival alone reads about 5% of the latency later.
proc btc_clock_arrival {pin clock corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    error "no arrival of $clock at [get_full_name $pin] at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Names of the flops clocked below a net, through buffers and gates
proc btc_flops_below {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "BUF*" $master] || [string match "ICG*" $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend flops [string map {\\ {}} [$inst getName]]
      }
    }
  }
  return $flops
}

# Chains of the tree builder's delay buffers, each from its head
proc btc_delay_chains {block} {
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match "delaybuf_*" [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver != "NULL" && [string match "delaybuf_*" [[$driver getInst] getName]] &&
        [llength [$input getITerms]] == 2} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while {1} {
      set loads {}
      foreach iterm [[[$current findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || ![string match "delaybuf_*" [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      set current [[lindex $loads 0] getInst]
      lappend chain $current
    }
    lappend chains $chain
  }
  return $chains
}

# Take a buffer out and join its loads to its input net
proc btc_remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] != $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc btc_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# Remove from each chain the buffers that clock its flops after the mean
# The chains nearest the root go first, since they move every chain below.
proc btc_balance_delay_chains {} {
  set block [ord::get_db_block]
  set removed 0
  set chains [btc_delay_chains $block]
  set order {}
  foreach chain $chains {
    set head [lindex $chain 0]
    lappend order [list [get_property [get_pins "[$head getName]/A"] arrival_max_rise] $chain]
  }
  foreach item [lsort -real -index 0 $order] {
    set chain [lindex $item 1]
    set arrivals [btc_flop_arrivals]
    set mean [btc_mean [dict values $arrivals]]
    set last [lindex $chain end]
    set below {}
    foreach flop [btc_flops_below [[$last findITerm Y] getNet]] {
      if {[dict exists $arrivals $flop]} {
        lappend below [dict get $arrivals $flop]
      }
    }
    if {![llength $below]} {
      continue
    }
    set start [get_property [get_pins "[[lindex $chain 0] getName]/A"] arrival_max_rise]
    set end [get_property [get_pins "[$last getName]/Y"] arrival_max_rise]
    set step [expr {($end - $start) / [llength $chain]}]
    set late [expr {[btc_mean $below] - $mean}]
    set count [expr {min([llength $chain], int(floor($late / $step + 0.5)))}]
    puts [format "Delay chain %s: %d buffers of %.1f ps, %d flops %.1f ps after the mean, %d removed" \
      [[lindex $chain 0] getName] [llength $chain] $step [llength $below] $late [expr {max($count, 0)}]]
    if {$count < 1} {
      continue
    }
    foreach inst [lrange $chain end-[expr {$count - 1}] end] {
      btc_remove_buffer $inst
      incr removed
    }
    btc_estimate
  }
  puts "Delay buffers removed: $removed"
}

# Upsize the clock cells whose flops see a slow clock edge
proc btc_repair_clock_slew {limit} {
  set sizes {
    BUFx2_ BUFx4_ BUFx3_ BUFx4_ BUFx4_ BUFx8_ BUFx8_ BUFx12f_ BUFx12f_ BUFx16f_ BUFx16f_ BUFx24_
    ICGx1_ ICGx2_ ICGx2_ ICGx3_ ICGx3_ ICGx4_ ICGx4_ ICGx5_
  }
  for {set round 1} {$round <= 6} {incr round} {
    set drivers {}
    set protected {}
    set worst 0.0
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $limit} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver == "NULL"} {
        continue
      }
      if {[[$driver getInst] isDoNotTouch]} {
        dict set protected [[$driver getInst] getName] 1
        continue
      }
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
    puts [format "Clock slew round %d: worst %.1f ps, %d drivers over %.1f ps, %d more on port register clock paths left alone" \
      $round $worst [dict size $drivers] $limit [dict size $protected]]
    if {![dict size $drivers]} {
      return
    }
    set resized 0
    set split 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      foreach {from to} $sizes {
        if {[string match "${from}*" $master]} {
          set target [string map [list $from $to] $master]
          set replacement [[ord::get_db] findMaster $target]
          if {$target != $master && $replacement != "NULL"} {
            $inst swapMaster $replacement
            incr resized
          }
          break
        }
      }
      if {[[$inst getMaster] getName] == $master && [string match "BUF*" $master] &&
          ![[[$inst findITerm A] getNet] isDoNotTouch]} {
        incr split [btc_split_clock_net $inst]
      }
    }
    puts "Clock cells upsized: $resized, split: $split"
    if {!$resized && !$split} {
      return
    }
    btc_estimate
  }
}

# Move the loads of a clock buffer's net that lie beyond the median, along
# the net's longer side, to a copy of the buffer placed among them
# A buffer with one load moves beside it instead, when it stands more than
# 10 um away: the wire then lies before the buffer, where no clock pin
# sees its slew. The long-wire buffering can leave an engine's clock pin
# alone on a driver 79 um away across the channel, where the largest
# buffer still gave 172.5 ps at SS (relayout-02's top tree). Returns 1 if
# the net changed.
set ::btc_clock_splits 0

proc btc_split_clock_net {inst} {
  set block [ord::get_db_block]
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] == 1} {
    lassign [lindex $loads 0] x y
    lassign [$inst getLocation] inst_x inst_y
    if {abs($x - $inst_x) + abs($y - $inst_y) <= 10 * [$block getDbUnitsPerMicron]} {
      return 0
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return 1
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set near [lrange $loads 0 [expr {$half - 1}]]
  set far [lrange $loads $half end]
  lassign [$inst getLocation] inst_x inst_y
  set driver_side [expr {$axis == 0 ? $inst_x : $inst_y}]
  if {abs([lindex $near 0 $axis] - $driver_side) > abs([lindex $far end $axis] - $driver_side)} {
    lassign [list $far $near] near far
  }
  incr ::btc_clock_splits
  set copy [odb::dbInst_create $block [$inst getMaster] "clkbuf_split_$::btc_clock_splits"]
  set copy_net [odb::dbNet_create $block "clknet_split_$::btc_clock_splits"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign $load x y iterm
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  return 1
}

# Delay clock pins to a target arrival with a chain of buffers
# Buffers are added one at a time until one has been timed in the chain,
# then in batches of most of the gap that is left.
# A target from mean_clock_arrival is reached by the register's midpoint
# arrival at the clock and corner given, any other by its late arrival.
proc btc_delay_pins {pin_names target cell location name {clock ""} {corner ""}} {
  set pins [get_pins $pin_names]
  set pin [get_pins [lindex $pin_names 0]]
  if {$clock eq ""} {
    set arrival {get_property $pin arrival_max_rise}
  } else {
    set arrival {btc_clock_arrival $pin $clock $corner}
  }
  set count 0
  while {[eval $arrival] < $target - 10.0} {
    set before [eval $arrival]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
    btc_estimate
    incr count
    if {$count > 80} {
      error "[lindex $pin_names 0] stays [format %.1f [expr {$target - [eval $arrival]}]] ps short of its target"
    }
    set step [expr {[eval $arrival] - $before}]
    if {$count < 2 || $step < 2.0} {
      continue
    }
    set more [expr {int(0.8 * ($target - [eval $arrival]) / $step)}]
    for {set index 0} {$index < $more} {incr index} {
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
      incr count
    }
    if {$more > 0} {
      btc_estimate
    }
  }
  return $count
}

# Clock pins of a clock's registers on port paths
# These are the registers that sign-off judges for port skew: each register
# that a data port reaches or that reaches an output port, in either mode.
# The scan and reset ports count, since the shift mode times the chains'
# first and last flops against scan_in and scan_out, and the functional mode
# times rst_n into the registers it feeds (engine: 370 registers without
# them, and sign-off's 379 with them). Only scan_en is left out: both modes
# hold it by case analysis, and in the flow's constraints, where it is free,
# it would reach every scan flop. Macros are left out too.
proc btc_port_register_clock_pins {clock} {
  set registers {}
  foreach cell [all_registers -edge_triggered -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst != "NULL" && ![[$inst getMaster] isBlock]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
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

# Delay the port registers clocked early, one buffer chain a register
proc btc_balance_port_registers {clock corner limit cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [mean_clock_arrival $clock $corner]
  set pins [btc_port_register_clock_pins $clock]
  set early {}
  set late 0
  set spread 0.0
  foreach pin $pins {
    set offset [expr {[btc_clock_arrival $pin $clock $corner] - $mean}]
    set spread [expr {max($spread, abs($offset))}]
    if {$offset < -$limit} {
      lappend early $pin
    } elseif {$offset > $limit} {
      incr late
    }
  }
  puts [format "Port registers: %d, worst %.1f ps from the mean %.1f ps, %d early and %d late by more than %.1f ps" \
    [llength $pins] $spread $mean [llength $early] $late $limit]
  if {[llength $early] > 100} {
    error "[llength $early] port registers clocked early: balance the tree, not the registers"
  }
  set added 0
  foreach pin $early {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getNet] isDoNotTouch]} {
      puts "Port register $name left alone: its clock net is protected"
      continue
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]]
    incr added [btc_delay_pins [list $name] $mean $cell $location port_clock_delay $clock $corner]
  }
  puts "Port register delay buffers: $added"
}

# Take buffers out of the delay chains above late port registers
# The tree builder's delay chains clock the free-running port registers 50
# to 80 ps after the mean of all registers (engine-10 and its tree). Each
# chain, nearest the root first, loses the buffers that bring the port
# registers below it to the mean, as long as none of them then comes earlier
# than the limit. A chain with a protected buffer is left as it is.
proc btc_trim_port_chains {clock corner limit} {
  set block [ord::get_db_block]
  set port_pins {}
  foreach pin [btc_port_register_clock_pins $clock] {
    dict set port_pins [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] $pin
  }
  set order {}
  foreach chain [btc_delay_chains $block] {
    lappend order [list [get_property [get_pins "[[lindex $chain 0] getName]/A"] arrival_max_rise] $chain]
  }
  set removed 0
  set mean [mean_clock_arrival $clock $corner]
  foreach item [lsort -real -index 0 $order] {
    set chain [lindex $item 1]
    set nets [list [[[lindex $chain end] findITerm Y] getNet]]
    set offsets {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "BUF*" $master] || [string match "ICG*" $master]} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] != "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } elseif {[dict exists $port_pins [string map {\\ {}} [$inst getName]]]} {
          set pin [dict get $port_pins [string map {\\ {}} [$inst getName]]]
          lappend offsets [expr {[btc_clock_arrival $pin $clock $corner] - $mean}]
        }
      }
    }
    if {![llength $offsets]} {
      continue
    }
    set start [get_property [get_pins "[[lindex $chain 0] getName]/A"] arrival_max_rise]
    set end [get_property [get_pins "[[lindex $chain end] getName]/Y"] arrival_max_rise]
    set step [expr {($end - $start) / [llength $chain]}]
    set late [btc_mean $offsets]
    set earliest [tcl::mathfunc::min {*}$offsets]
    set count [expr {max(0, min([llength $chain], int(floor($late / $step + 0.5)),
      int(floor(($earliest + $limit) / $step))))}]
    set protected 0
    foreach inst $chain {
      incr protected [$inst isDoNotTouch]
    }
    if {$protected} {
      set count 0
    }
    puts [format "Delay chain %s: %d buffers of %.1f ps, %d port registers %.1f ps after the mean (earliest %.1f), %d protected, %d removed" \
      [[lindex $chain 0] getName] [llength $chain] $step [llength $offsets] $late $earliest $protected $count]
    if {!$count} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      btc_remove_buffer [lindex $chain end-$index]
      incr removed
    }
    btc_estimate
    set mean [mean_clock_arrival $clock $corner]
  }
  puts "Delay buffers removed above port registers: $removed"
}

# Worst port register from the mean at a corner, as sign-off counts it
# Returns the offset in ps, the register, the number of port registers and
# the mean.
proc btc_port_skew {clock corner} {
  set mean [mean_clock_arrival $clock $corner]
  set pins [btc_port_register_clock_pins $clock]
  if {![llength $pins]} {
    error "no port register of $clock found"
  }
  set worst 0.0
  set worst_name ""
  foreach pin $pins {
    set offset [expr {[btc_clock_arrival $pin $clock $corner] - $mean}]
    if {$worst_name eq "" || abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name [get_full_name $pin]
    }
  }
  return [list $worst $worst_name [llength $pins] $mean]
}

# Report the port register skew at every corner and stop on the one named
# The corners are those at which sign-off finds the clock's arrivals, so a
# session without the named corner fails as well.
proc btc_check_port_skew {clock corner limit} {
  set checked 0
  set failed 0
  lassign [::clock_arrival::measure $clock] clock_name pins means
  foreach name [dict keys $means] {
    lassign [btc_port_skew $clock $name] worst register count mean
    set verdict ""
    if {$name eq $corner} {
      set checked 1
      set verdict [expr {abs($worst) <= $limit ? "within" : "OVER"}]
      set verdict [format ", %s the %.1f ps target" $verdict $limit]
      set failed [expr {abs($worst) > $limit}]
    }
    puts [format "Port skew %s: %.1f ps at %s, %d port registers, mean %.1f ps%s" \
      $name $worst $register $count $mean $verdict]
  }
  if {!$checked} {
    error "Port skew: no $corner corner in this session"
  }
  if {$failed} {
    error "Port skew at the $corner corner exceeds $limit ps"
  }
}

# Cells and nets that fix the engine's pin timing
# These are the clock cells and nets from the clock port to each port
# register, the port registers, every cell and net between a register and
# its data port, and the other nets of those cells. Returns a list of cells
# and a list of nets.
proc btc_port_paths {clock} {
  set block [ord::get_db_block]
  set registers {}
  foreach cell [all_registers] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst != "NULL"} {
      dict set registers [$inst getName] 1
    }
  }
  foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      dict set registers [$inst getName] 1
    }
  }
  set cells {}
  set nets {}

  # Follow each port register's clock back to the port
  foreach pin [btc_port_register_clock_pins $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set cells [[$iterm getInst] getName] [$iterm getInst]
    set net [$iterm getNet]
    while {$net != "NULL" && ![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      set driver [$net getFirstOutput]
      if {$driver == "NULL"} {
        break
      }
      set inst [$driver getInst]
      dict set cells [$inst getName] $inst
      set input [$inst findITerm CLK]
      if {$input == "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input == "NULL"} {
        error "clock path of [get_full_name $pin] passes [$inst getName] ([[$inst getMaster] getName]), which has no clock input"
      }
      set net [$input getNet]
    }
  }

  # Find the functional data ports
  # The paths from the scan and reset ports stay free for repair: scan_in and
  # scan_out have the shift mode's 2.5 ns, and rst_n feeds the reset's
  # buffer tree. Their registers' clock paths are protected above.
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set keep 1
    foreach pattern {scan_* rst_n hresetn} {
      if {[string match $pattern $name]} {
        set keep 0
      }
    }
    if {$keep} {
      dict set ports $name 1
    }
  }
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {![dict exists $ports [$bterm getName]] || [$bterm getNet] == "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs [$bterm getNet]
    } else {
      lappend outputs [$bterm getNet]
    }
  }

  # Walk from the data inputs to the first registers
  set front $inputs
  while {[llength $front]} {
    set front [lassign $front net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      dict set cells [$inst getName] $inst
      if {[dict exists $registers [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }

  # Walk back from the data outputs to the last registers
  set front $outputs
  while {[llength $front]} {
    set front [lassign $front net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    set inst [$driver getInst]
    dict set cells [$inst getName] $inst
    if {[dict exists $registers [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL"} {
        lappend front [$input getNet]
      }
    }
  }

  # Take in every other net of those cells
  # The database refuses to reconnect a pin of a do-not-touch cell, and
  # repair then stops on a net that is free but has such a pin as a load
  # (RSZ-3006 on a port register's scan input in global-route repair).
  dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [list [dict values $cells] [dict values $nets]]
}

# Keep repair and placement off the port paths
# The resizer leaves cells and nets marked do-not-touch alone, and detailed
# placement moves no locked cell.
proc btc_protect_port_paths {cells nets} {
  foreach inst $cells {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "Port paths protected: [llength $cells] cells, [llength $nets] nets"
}

# One line for each cell and net of the port paths
# A cell gives its master, place, orientation and status, a net the pins it
# connects, and both the do-not-touch mark.
proc btc_port_path_row {kind object} {
  if {$kind eq "cell"} {
    lassign [$object getLocation] x y
    set fields [list [[$object getMaster] getName] $x $y [$object getOrient] [$object getPlacementStatus] -]
  } else {
    set pins [concat \
      [lmap iterm [$object getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
      [lmap bterm [$object getBTerms] {string cat PIN/ [$bterm getName]}]]
    set fields [list - - - - - [join [lsort $pins] " "]]
  }
  return [join [list $kind [$object getName] [$object isDoNotTouch] {*}$fields] "\t"]
}

proc btc_write_port_paths {file cells nets} {
  set rows {}
  foreach inst $cells {
    lappend rows [btc_port_path_row cell $inst]
  }
  foreach net $nets {
    lappend rows [btc_port_path_row net $net]
  }
  set out [open $file w]
  puts $out [join {kind name dont_touch master x y orient status pins} "\t"]
  puts $out [join [lsort $rows] "\n"]
  close $out
  puts "Wrote [llength $rows] port path objects to $file"
}

# List the register clock pins with the slowest edges and their drivers
proc btc_report_clock_slew {count} {
  set rows {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend rows [list [get_property $pin slew_max] $pin]
  }
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]] {
    lassign $row slew pin
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set source [expr {$driver == "NULL" ? "none" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
    puts [format "Clock slew %.1f ps at %s, net %s with %d pins, driven by %s" \
      $slew [get_full_name $pin] [$net getName] [llength [$net getITerms]] $source]
  }
}

# Follow a clock pin's slew back to the root, driver by driver
proc btc_trace_clock_slew {pin_name} {
  set pin [get_pins $pin_name]
  while {1} {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      puts [format "  %s %.1f ps, net %s from a port" [get_full_name $pin] [get_property $pin slew_max] [$net getName]]
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      set input [$inst findITerm CLK]
    }
    lassign [lrange [$driver getAvgXY] 1 2] x0 y0
    lassign [lrange [$iterm getAvgXY] 1 2] x1 y1
    puts [format "  %s %.1f ps, net %s (%d pins), driver %s %s %.0f um away" \
      [get_full_name $pin] [get_property $pin slew_max] [$net getName] [llength [$net getITerms]] \
      [$inst getName] [[$inst getMaster] getName] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]]
    if {$input == "NULL"} {
      return
    }
    set pin [get_pins "[$inst getName]/[[$input getMTerm] getName]"]
  }
}

# Give the late port registers a leaf of their own higher up the tree
# For each leaf that clocks late port registers, a new buffer beside them
# takes them over, and its input is tried on each net up the leaf's chain of
# buffers, never past a clock gate. The net that brings the group closest to
# the mean is kept.
proc btc_advance_port_registers {clock corner limit cell} {
  for {set round 1} {$round <= 4} {incr round} {
    set moved [btc_advance_port_round $clock $corner $limit $cell]
    puts "Port register round $round: $moved groups moved"
    if {!$moved} {
      return
    }
  }
}

# One round: each leaf's late port registers get a buffer of their own
# A group moved to a net higher up loads that net, and can make its other
# registers late, so rounds repeat.
proc btc_advance_port_round {clock corner limit cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set mean [mean_clock_arrival $clock $corner]
  set groups {}
  foreach pin [btc_port_register_clock_pins $clock] {
    if {[btc_clock_arrival $pin $clock $corner] - $mean > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
  }
  set count 0
  dict for {net_name iterms} $groups {
    set leaf [$block findNet $net_name]
    set ancestors {}
    set driver [$leaf getFirstOutput]
    while {$driver != "NULL" && [string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      set input [[[$driver getInst] findITerm A] getNet]
      lappend ancestors $input
      set driver [$input getFirstOutput]
    }
    if {![llength $ancestors]} {
      puts "Port registers on $net_name: no buffer above them to move to"
      continue
    }
    incr count

    # Move a group that has a leaf of its own again, else give it one
    if {[string match "clknet_port_*" $net_name]} {
      set buffer [[$leaf getFirstOutput] getInst]
      [$buffer findITerm A] disconnect
      set candidates $ancestors
    } else {
      incr ::btc_port_leaves
      set buffer [odb::dbInst_create $block $master "clkbuf_port_$::btc_port_leaves"]
      set net [odb::dbNet_create $block "clknet_port_$::btc_port_leaves"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
      $buffer setPlacementStatus PLACED
      set candidates [concat [list $leaf] $ancestors]
    }
    set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set best ""
    set best_offset 1e9
    foreach ancestor $candidates {
      [$buffer findITerm A] connect $ancestor
      btc_estimate
      set offset 0.0
      foreach pin $pins {
        set offset [expr {max($offset, abs([btc_clock_arrival $pin $clock $corner] - $mean))}]
      }
      if {$offset < $best_offset} {
        set best $ancestor
        set best_offset $offset
      }
      [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $best
    puts [format "Port registers on %s: %d moved to a leaf on %s, at most %.1f ps from the mean" \
      $net_name [llength $iterms] [$best getName] $best_offset]
  }
  btc_estimate
  return $count
}
