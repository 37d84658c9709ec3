# Scan port paths on the top's tree or global-route database

# Read the database with its stage's constraints and estimate
# grt: the global-route database, with the global-route estimate followed by
# the placement estimate of every clock net, as in the stage. cts: the tree
# database with the placement estimate, as the tree's repair saw it.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(READ_DATABASE)
if {$database eq "grt"} {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  source $::env(LAYER_PARASITICS_FILE)
  if {![grt::have_routes]} {
    error "the database holds no global routes"
  }
  source $::env(BTC_ROOT)/flow/scripts/top_clock_rc.tcl
  source $::env(BTC_ROOT)/flow/scripts/clock_estimate.tcl
  set ::btc_parasitics -global_routing
  read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} elseif {$database eq "cts"} {
  read_db $::env(RESULTS_DIR)/4_cts.odb
  source $::env(LAYER_PARASITICS_FILE)
  read_sdc $::env(RESULTS_DIR)/4_cts.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  error "READ_DATABASE must be grt or cts, not $database"
}

set out $::env(READ_OUT)
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Reading scan ports of the $database database into $out"

# Geometry of a port or a cell's pin
proc pin_point {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  } else {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_um {from to} {
  lassign [pin_point $from] x0 y0
  lassign [pin_point $to] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
}

# Buffers on a path by kind of name
proc path_buffers {path} {
  set counts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[regexp {^(hold|wire|max_length|rebuffer|split|place|input|output)\d+/Y$} $name -> kind]} {
      dict incr counts $kind
    }
  }
  return [join [lmap {kind count} $counts {string cat $count " " $kind}] ", "]
}

# Worst setup and hold of every scan port
# A port without a timed path is written as untimed, never skipped.
set report [open $out/scan_ports.txt w]
set untimed 0
set ports [lmap port [get_ports {scan_in[*] scan_out[*]}] {get_full_name $port}]
foreach port [lsort -dictionary $ports] {
  set side [expr {[string match scan_in* $port] ? "-from" : "-to"}]
  foreach {check scene min_max} {setup slow max hold fast min} {
    set paths [find_timing_paths $side [get_ports $port] -scenes $scene -path_delay $min_max -group_path_count 1 \
      -endpoint_path_count 1]
    if {![llength $paths]} {
      puts $report [format "%-13s %-5s untimed" $port $check]
      incr untimed
      continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set other [expr {$side eq "-from" ? $end : $start}]
    puts $report [format "%-13s %-5s %8.1f ps %7.1f um  %s  buffers: %s" $port $check [get_property $path slack] \
      [distance_um $start $end] [get_full_name $other] [path_buffers $path]]
  }
}
puts $report "untimed checks: $untimed"
close $report
puts "scan ports written, $untimed checks untimed"

# Chain heads in full, with their clock paths
set heads [list 16 {u_frame_store.g_memory[0].write_word[159]$_DFF_P_/SI} \
  17 {u_sample_port.beat_data[5]$_DFF_P_/SI}]
sta::redirect_file_begin $out/chain_heads.txt
foreach {chain head} $heads {
  foreach {scene min_max} {slow max fast min} {
    puts "==== chain $chain $min_max $scene"
    report_checks -from [get_ports "scan_in\[$chain\]"] -to [get_pins $head] -path_delay $min_max -scenes $scene \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}
sta::redirect_file_end
puts "chain heads written"

puts "Reading done"
