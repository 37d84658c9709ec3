# Top global-route reading

# Read the global-route database
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(LAYER_PARASITICS_FILE)
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# Take the stage's estimate
# Every global-route estimate is followed by the placement estimate of the
# clock nets, as in the stage.
source $::env(BTC_ROOT)/flow/scripts/top_clock_rc.tcl
source $::env(BTC_ROOT)/flow/scripts/clock_estimate.tcl
set ::btc_parasitics -global_routing

# Read the constraints
# stage: the constraints that the stage wrote, with scan_en free for hold and
# the port budgets on the reference pins that the tree chose. func: the
# committed constraints as sign-off reads them in its functional mode, with
# scan_en held at 0 and the reference pins chosen on this database.
set constraints $::env(READ_CONSTRAINTS)
if {$constraints eq "stage"} {
  read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} elseif {$constraints eq "func"} {
  estimate_parasitics -global_routing
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(BTC_ROOT)/constraints/btc_top_func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  error "READ_CONSTRAINTS must be stage or func, not $constraints"
}
source $::env(BTC_ROOT)/flow/scripts/clock_tree_tune.tcl
source $::env(BTC_ROOT)/flow/scripts/top_port_clock.tcl

set out $::env(READ_OUT)
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Reading with $constraints constraints into $out"

# Parts to read, all unless named
set parts {summary setup named fixed skew links hold}
if {[info exists ::env(READ_PARTS)] && $::env(READ_PARTS) ne ""} {
  set parts $::env(READ_PARTS)
}
proc wanted {part} {
  return [expr {$part in $::parts}]
}

# Geometry
proc pin_point {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_um {from to} {
  lassign [pin_point $from] x0 y0
  lassign [pin_point $to] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_port {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc pin_master {pin} {
  if {[is_port $pin]} {
    return port
  }
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]
}

# Clock arrival at every register and block, by cell
# The late arrival serves setup and the early one hold. Both are over every
# corner, which is the slow one for the late and the fast one for the early.
# They are read before any path search, because reading an arrival between
# searches frees the paths already found.
set launch_arrivals {}
set clock_pins [concat [all_registers -clock_pins] [get_pins u_engine*/clk]]
foreach cell [get_cells *u_macro] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
}
foreach pin $clock_pins {
  set cell [get_full_name [get_cells -of_objects $pin]]
  dict set launch_arrivals $cell [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc launch_arrival {pin min_max} {
  global launch_arrivals
  if {[is_port $pin]} {
    return ""
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $launch_arrivals $cell]} {
    return ""
  }
  return [lindex [dict get $launch_arrivals $cell] [expr {$min_max eq "max" ? 0 : 1}]]
}

# Port registers as the tree counts them, scan ends included
set ::btc_scan_ends 1
set port_registers {}
set core_port_registers {}
foreach pin [btc_port_register_clock_pins core_clk] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  dict set core_port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [btc_port_register_clock_pins fabric_clk] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

proc cell_name {pin} {
  if {[is_port $pin]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# Sort a path by its cause
# The load and configuration links come first, then the scan ports, the
# other ports and their registers, the frame store and the engine pins.
proc path_class {start end} {
  global port_registers
  set from [get_full_name $start]
  set to [get_full_name $end]
  if {[string match u_load_* $from] || [string match u_load_* $to] ||
      [string match u_engine*/ld_* $from] || [string match u_engine*/ld_* $to]} {
    return load_link
  }
  if {[string match u_config_link* $from] || [string match u_config_link* $to] ||
      [string match u_engine*/cfg_* $to]} {
    return config_link
  }
  if {[string match scan_in* $from] || [string match scan_out* $to] || [string match */SI $to]} {
    return scan
  }
  if {[is_port $start] || [is_port $end] ||
      [dict exists $port_registers [cell_name $start]] || [dict exists $port_registers [cell_name $end]]} {
    return port
  }
  if {[string match u_frame_store* $from] || [string match u_frame_store* $to]} {
    return frame_store
  }
  if {[string match u_engine* $from]} {
    return engine_output
  }
  if {[string match u_engine* $to]} {
    return engine_input
  }
  return other
}

# The largest steps of a path, each with the pin it reaches
proc largest_steps {path count} {
  set steps {}
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set pin [get_property $point pin]
      lappend steps [list [expr {$arrival - $previous}] "[get_full_name $pin] ([pin_master $pin])"]
    }
    set previous $arrival
  }
  set text {}
  foreach step [lrange [lsort -real -decreasing -index 0 $steps] 0 [expr {$count - 1}]] {
    lappend text [format "%.1f %s" {*}$step]
  }
  return [join $text "; "]
}

# Slack, class, distance, capture less launch clock, start and end
proc path_row {path min_max} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [launch_arrival $start $min_max]
  set skew [expr {$launch eq "" ? "port" : [format %+.1f [expr {[sta::time_sta_ui [$path target_clk_delay]] - $launch}]]}]
  return [list [get_property $path slack] [path_class $start $end] [distance_um $start $end] $skew \
    [get_full_name $start] [get_full_name $end]]
}

proc path_line {path {min_max max}} {
  return [format "%8.1f %-13s %7.1f um skew %7s  %s -> %s" {*}[path_row $path $min_max]]
}

proc count_below {scene min_max limit} {
  set paths [find_timing_paths -scenes $scene -path_delay $min_max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit]
  return [llength $paths]
}

# Summary by corner
if {[wanted summary]} {
  set report [open $out/summary.txt w]
  puts $report "constraints $constraints"
  foreach scene {slow fast} {
    foreach min_max {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
      set failing [count_below $scene $min_max 0]
      set margin [expr {$min_max eq "min" ? [count_below $scene $min_max 15] : ""}]
      puts $report [format "%s %s: worst %.2f ps, total %.1f ps, %d endpoints below 0%s" $scene $min_max $worst $total $failing \
        [expr {$margin eq "" ? "" : ", $margin below 15 ps"}]]
    }
  }
  close $report
  puts "summary written"
}

# Worst setup endpoints at the slow corner
if {[wanted setup]} {
  set report [open $out/setup_worst.txt w]
  set classes {}
  set rank 0
  foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack] {
    set row [path_row $path max]
    dict incr classes [lindex $row 1]
    if {$rank < 400} {
      puts $report [path_line $path]
    }
    incr rank
  }
  puts $report "failing endpoints by class: $classes"
  close $report

  # Ten worst with their steps, and the worst of each class
  set report [open $out/setup_ten.txt w]
  set seen {}
  set shown 0
  foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set row [path_row $path max]
    set class [lindex $row 1]
    if {$shown < 10 || ![dict exists $seen $class]} {
      dict incr seen $class
      incr shown
      puts $report [path_line $path]
      puts $report "    steps: [largest_steps $path 4]"
    }
  }
  close $report
  puts "setup lists written"
}

# Named paths
if {[wanted named]} {
  proc named_paths {name from to min_max scene} {
    global out
    set arguments [list -scenes $scene -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    if {$from ne ""} {
      lappend arguments -from $from
    }
    if {$to ne ""} {
      lappend arguments -to $to
    }
    set paths [find_timing_paths {*}$arguments]
    set report [open $out/named.txt a]
    if {![llength $paths]} {
      puts $report "$name $min_max $scene: no path"
      close $report
      return
    }
    set path [lindex $paths 0]
    puts $report "$name $min_max $scene: [path_line $path $min_max]"
    puts $report "    steps: [largest_steps $path 4]"
    close $report
    sta::redirect_file_append_begin $out/named_full.txt
    puts "==== $name $min_max $scene"
    report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -path_delay $min_max \
      -scenes $scene -format full_clock_expanded -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
  }

  file delete $out/named.txt $out/named_full.txt
  foreach chain {16 17} {
    named_paths "scan_in\[$chain\]" [get_ports "scan_in\[$chain\]"] "" max slow
    named_paths "scan_in\[$chain\]" [get_ports "scan_in\[$chain\]"] "" min fast
    named_paths "scan_out\[$chain\]" "" [get_ports "scan_out\[$chain\]"] max slow
    named_paths "scan_out\[$chain\]" "" [get_ports "scan_out\[$chain\]"] min fast
  }
  foreach engine {0 1 2 3} {
    foreach bus {ld_valid ld_data* ld_addr* ld_last ld_first} {
      set pins [get_pins -quiet u_engine$engine/$bus]
      if {[llength $pins]} {
        named_paths "u_engine$engine/$bus" "" $pins max slow
      }
    }
    named_paths "u_engine$engine/cfg_*" "" [get_pins u_engine$engine/cfg_*] max slow
    named_paths "u_engine$engine/ld_ready" [get_pins u_engine$engine/ld_ready] "" max slow
  }
  set sample_register [get_cells {u_sample_port.pin_data[22]*}]
  foreach {min_max scene} {max slow min slow min fast} {
    named_paths "smp_data\[22\]" [get_ports {smp_data[22]}] $sample_register $min_max $scene
  }
  puts "named paths written"
}

# Fixed port registers, each side at each check
if {[wanted fixed]} {
  set fixed {}
  foreach name [dict keys $core_port_registers] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
      lappend fixed $name
    }
  }
  set rows {}
  foreach name $fixed {
    set cell [get_cells $name]
    foreach {min_max scene} {max slow min fast} {
      foreach side {from to} {
        foreach path [find_timing_paths -$side $cell -scenes $scene -path_delay $min_max -group_path_count 1 \
            -endpoint_path_count 1] {
          set other [get_property $path [expr {$side eq "from" ? "endpoint" : "startpoint"}]]
          set where [expr {[is_port $other] ? "port" : "inside"}]
          lappend rows [list [get_property $path slack] $min_max $side $where $name [path_line $path $min_max] \
            [largest_steps $path 3]]
        }
      }
    }
  }
  set report [open $out/fixed_ports.txt w]
  puts $report "fixed port registers: [llength $fixed] of [dict size $core_port_registers] on core_clk"
  foreach min_max {max min} {
    foreach where {inside port} {
      set selected [lsort -real -index 0 [lsearch -all -inline -index 3 [lsearch -all -inline -index 1 $rows $min_max] $where]]
      puts $report "$min_max, other end $where: [llength $selected] paths"
      foreach row [lrange $selected 0 9] {
        lassign $row slack - side - name line steps
        puts $report "  $side $line"
        puts $report "      steps: $steps"
      }
    }
  }
  close $report
  puts "fixed port registers written"
}

# Port register skew as sign-off reads it
# Only the functional reading has sign-off's own means.
if {[wanted skew] && $constraints eq "func"} {
  set report [open $out/port_skew.txt w]
  foreach scene {slow fast} {
    lassign [btc_port_skew core_clk $scene] worst register count mean
    puts $report [format "%s: %.1f ps at %s, %d port registers, mean %.1f ps" $scene $worst $register $count $mean]
  }
  set rows {}
  set mean_slow [mean_clock_arrival core_clk slow]
  set mean_fast [mean_clock_arrival core_clk fast]
  set scan_ends [concat [get_fanout -from [get_ports scan_in*] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports scan_out*] -startpoints_only -only_cells]]
  set scan_names [lmap cell $scan_ends {get_full_name $cell}]
  foreach pin [btc_port_register_clock_pins core_clk] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set kind [expr {$name in $scan_names ? "scan end" : "port"}]
    set status [$inst getPlacementStatus]
    lappend rows [list [expr {[btc_clock_arrival $pin core_clk slow] - $mean_slow}] \
      [expr {[btc_clock_arrival $pin core_clk fast] - $mean_fast}] $kind $status $name]
  }
  foreach row [lsort -real -decreasing -index 0 $rows] {
    puts $report [format "  %+7.1f %+7.1f  %-8s %-6s %s" {*}$row]
  }
  close $report
  puts "port skew written"
}

# Clock offsets of the register sets fixed at the engines
if {[wanted links] && $constraints eq "func"} {
  set report [open $out/link_clocks.txt w]
  foreach scene {slow fast} {
    set mean [mean_clock_arrival core_clk $scene]
    puts $report [format "%s, core_clk mean %.1f ps" $scene $mean]
    set groups {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![regexp {^(u_load_(?:west|east)\.g_engine\[\d\]|u_config_link\.g_engine\[\d\]|u_decision_link\d)\.} $name -> group]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set fixed [expr {[$inst getPlacementStatus] eq "FIRM" ? "fixed" : "placed"}]
      dict lappend groups "$group $fixed" [expr {[btc_clock_arrival $pin core_clk $scene] - $mean}]
    }
    foreach key [lsort [dict keys $groups]] {
      set offsets [lsort -real [dict get $groups $key]]
      puts $report [format "  %-32s %5d registers, %+7.1f to %+7.1f ps, mean %+7.1f ps" $key [llength $offsets] \
        [lindex $offsets 0] [lindex $offsets end] [btc_mean $offsets]]
    }
  }
  close $report
  puts "link clocks written"
}

# Hold buffer chains, from each chain's first buffer
if {[wanted hold]} {
  set tree_names {}
  set stream [open $::env(READ_TREE_NAMES)]
  foreach line [split [read $stream] \n] {
    if {[llength $line]} {
      dict set tree_names [lindex $line 0] 1
    }
  }
  close $stream
  if {[dict size $tree_names] == 0} {
    error "no instance names of the tree database in $::env(READ_TREE_NAMES)"
  }
  set hold {}
  foreach inst [$block getInsts] {
    if {[string match "hold*" [$inst getName]]} {
      dict set hold [$inst getName] $inst
    }
  }
  set heads {}
  dict for {name inst} $hold {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver == "NULL" || ![dict exists $hold [[$driver getInst] getName]]} {
      lappend heads $inst
    }
  }

  proc chain_members {head hold} {
    set members [list [$head getName]]
    set nets [list [[$head findITerm Y] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $hold [$inst getName]]} {
          lappend members [$inst getName]
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    return $members
  }

  # Class a hold path by its ends
  # A scan input comes first, then the frame store, the load link, the other
  # engine pins and the ports with their registers.
  proc hold_class {start end} {
    global port_registers
    set from [get_full_name $start]
    set to [get_full_name $end]
    if {[string match */SI $to]} {
      return scan
    }
    if {[string match u_frame_store* $from] || [string match u_frame_store* $to]} {
      return frame_store
    }
    if {[string match u_load_* $from] || [string match u_load_* $to] ||
        [string match u_engine*/ld_* $from] || [string match u_engine*/ld_* $to]} {
      return load_link
    }
    if {[string match u_config_link* $from] || [string match u_config_link* $to]} {
      return config_link
    }
    if {[string match u_engine*/* $from] || [string match u_engine*/* $to]} {
      return engine
    }
    if {[is_port $start] || [is_port $end] ||
        [dict exists $port_registers [cell_name $start]] || [dict exists $port_registers [cell_name $end]]} {
      return port
    }
    return other
  }

  proc engine_bus {start end} {
    foreach pin [list $start $end] {
      set name [get_full_name $pin]
      if {[regexp {^u_engine\d+/([a-z_]+)} $name -> bus]} {
        return $bus
      }
    }
    return ""
  }

  set detail [open $out/hold_chains.tsv w]
  puts $detail "class\tbus\tbuffers\tnew\tslack_ps\tstart\tend"
  set totals {}
  foreach head $heads {
    set members [chain_members $head $hold]
    set new 0
    foreach name $members {
      incr new [expr {![dict exists $tree_names $name]}]
    }
    set paths [find_timing_paths -through [get_pins "[$head getName]/Y"] -path_delay min -group_path_count 1]
    if {![llength $paths]} {
      puts $detail "untimed\t\t[llength $members]\t$new\t\t[$head getName]\t"
      continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $detail [format "%s\t%s\t%d\t%d\t%.1f\t%s\t%s" [hold_class $start $end] [engine_bus $start $end] \
      [llength $members] $new [get_property $path slack] [get_full_name $start] [get_full_name $end]]
  }
  close $detail
  puts "hold chains written: [llength $heads] chains, [dict size $hold] hold buffers"

  # Hold endpoints below the repair's margin, by class
  set report [open $out/hold_endpoints.txt w]
  foreach scene {slow fast} {
    set counts {}
    foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 15] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      dict incr counts [hold_class $start $end]
    }
    puts $report "$scene: endpoints below 15 ps by class: $counts"
  }
  close $report
}

puts "Reading done"
