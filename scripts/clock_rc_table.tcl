# Clock estimate against extraction

# Load the routed database with its global routes
source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(CLOCK_RC_DATABASE)
load_design $database [file rootname $database].sdc
set ::clock_tree_built 1
read_sdc $::env(BTC_CTS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(CLOCK_RC_OUT)
file mkdir $out
if {![grt::have_routes]} {
  error "$database holds no global routes"
}

# Take the estimates as the flow makes them
# A settings file with the clock estimate wraps estimate_parasitics, and
# the columns before the change take the plain command.
source $::env(BTC_ROOT)/flow/scripts/clock_estimate.tcl
proc plain_estimate {mode} {
  btc_estimate_parasitics $mode
}

# Note the routing layers with their direction and the cut layers between them
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    set direction [dict get {HORIZONTAL H VERTICAL V} [$layer getDirection]]
    lappend layers [$layer getNumber] [$layer getName]:$direction
  } elseif {[$layer getType] eq "CUT" && [$layer getNumber] > 0} {
    lappend layers [$layer getNumber] [$layer getName]:cut
  }
}

# Write the layer values of the estimate before the change
set stream [open $out/layers.csv w]
puts $stream "layer,resistance,capacitance"
foreach {number name} $layers {
  if {![string match *:cut $name]} {
    set layer [$tech findLayer [lindex [split $name :] 0]]
    set scene [sta::cmd_scene]
    puts $stream [format "%s,%.5g,%.5g" $name [expr {[est::layer_resistance $layer $scene] * 1e-6}] \
      [expr {[est::layer_capacitance $layer $scene] * 1e9}]]
  }
}
close $stream

# Note the clock nets and their routed layer lengths
set clock_nets [btc_clock_nets]
set net_rows [dict create]
foreach net $clock_nets {
  set db_net [sta::sta_to_db_net $net]
  set global [grt::route_layer_lengths $db_net]
  set routed [drt::route_layer_lengths [$db_net getWire]]
  set lengths {}
  foreach {number name} $layers {
    if {[string match *:cut $name]} {
      lappend lengths [lindex $global $number] [lindex $routed $number]
    } else {
      lappend lengths [ord::dbu_to_microns [lindex $global $number]] [ord::dbu_to_microns [lindex $routed $number]]
    }
  }
  set fields [list [get_full_name $net] [expr {[$db_net getNonDefaultRule] ne "NULL"}] \
    [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] - 1}]]
  dict set net_rows [get_full_name $net] [list $fields $lengths]
}
puts "clock_rc_table: [llength $clock_nets] clock nets"

proc net_caps {column} {
  foreach net $::clock_nets {
    set cap [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
    dict set ::caps [get_full_name $net] $column $cap
  }
}

# Pick the setup endpoints from the global-route estimate before the change
plain_estimate -global_routing
set wanted $::env(CLOCK_RC_PATHS)
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $wanted -endpoint_path_count 1 \
                    -sort_by_slack] {
  lappend ends [list [$path_end slack] [get_full_name [get_property $path_end endpoint]]]
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$wanted - 1}]]
set endpoints [lmap end $ends {lindex $end 1}]

proc path_rows {column} {
  foreach endpoint $::endpoints {
    set path_end [find_timing_paths -to [sta::find_pin $endpoint] -path_delay max]
    if {[llength $path_end] != 1} {
      error "no setup path to $endpoint in the $column timing"
    }
    dict set ::paths $endpoint $column [list [expr {[$path_end slack] * 1e12}] \
      [expr {[$path_end target_clk_delay] * 1e12}] [expr {[$path_end data_arrival_time] * 1e12}]]
  }
  set worst [lindex [lsort -real [lmap endpoint $::endpoints {lindex [dict get $::paths $endpoint $column] 0}]] 0]
  puts [format "clock_rc_table: %s: worst of the endpoints %.1f ps" $column $worst]
}

# Note some signal nets, which the clock estimate must leave alone
set signal_nets {}
foreach endpoint [lrange $endpoints 0 19] {
  set net [[sta::find_pin $endpoint] net]
  if {$net ne "NULL" && $net ne ""} {
    lappend signal_nets $net
  }
}
proc signal_caps {} {
  return [lmap net $::signal_nets {$net wire_capacitance [sta::cmd_scene] max}]
}

# Estimate before the change
set caps [dict create]
set paths [dict create]
net_caps grt_before
path_rows before
set signal_before [signal_caps]
plain_estimate -placement
net_caps placement

# Measure each clock net's placement tree by direction
# With one unit of capacitance a micron in one direction, and next to none
# in the other, a net's wire capacitance in fF is its length in microns.
# The signal values reach nets that drive registers and the clock values
# the nets above them, so each pair of runs also tells the two apart.
set saved {}
foreach scene [sta::scenes] {
  lappend saved $scene [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene] \
    [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene]
}
set tiny 1e-9
foreach {column signal_h signal_v clock_h clock_v} [list \
    leaf_h 1.0 $tiny $tiny $tiny leaf_v $tiny 1.0 $tiny $tiny \
    nonleaf_h $tiny $tiny 1.0 $tiny nonleaf_v $tiny $tiny $tiny 1.0] {
  set_wire_rc -signal -h_resistance $tiny -v_resistance $tiny -h_capacitance $signal_h -v_capacitance $signal_v
  set_wire_rc -clock -h_resistance $tiny -v_resistance $tiny -h_capacitance $clock_h -v_capacitance $clock_v
  foreach net $clock_nets {
    est::estimate_parasitic_net $net
  }
  net_caps $column
}
foreach {scene signal_res signal_cap clock_res clock_cap} $saved {
  est::set_h_wire_signal_rc_cmd $scene $signal_res $signal_cap
  est::set_v_wire_signal_rc_cmd $scene $signal_res $signal_cap
  est::set_h_wire_clk_rc_cmd $scene $clock_res $clock_cap
  est::set_v_wire_clk_rc_cmd $scene $clock_res $clock_cap
}

# Read the extracted wires at each corner
if {[info exists ::env(CORNERS)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CLOCK_RC_SPEF)
  }
} else {
  read_spef $::env(CLOCK_RC_SPEF)
}
net_caps extracted
foreach net $clock_nets {
  dict set caps [get_full_name $net] extracted_res [rsz::sum_parasitic_network_resist $net]
}
path_rows extracted

# Write the nets
proc write_nets {path columns} {
  set stream [open $path w]
  set header [list net ndr fanout {*}$columns]
  foreach {number name} $::layers {
    lappend header global_$name routed_$name
  }
  puts $stream [join $header ,]
  dict for {name row} $::net_rows {
    lassign $row fields lengths
    set values [lmap column $columns {format %.6g [dict get $::caps $name $column]}]
    puts $stream [join [list {*}$fields {*}$values {*}$lengths] ,]
  }
  close $stream
}
set measured {leaf_h leaf_v nonleaf_h nonleaf_v placement grt_before extracted extracted_res}
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set table $::env(BTC_ROOT)/scripts/clock_rc_table.py

# Fit the clock values when asked, or take the flow's
if {[info exists ::env(CLOCK_RC_FIT)] && $::env(CLOCK_RC_FIT) ne ""} {
  write_nets $out/nets_measured.csv $measured
  exec $python $table fit $out/nets_measured.csv --out $::env(CLOCK_RC_FIT) \
    --source $::env(CLOCK_RC_SOURCE) --min-nets $::env(CLOCK_RC_MIN_NETS) >@ stdout 2>@ stderr
  set settings $::env(CLOCK_RC_FIT)
} else {
  set settings $::env(CLOCK_RC_SETTINGS)
}

# Estimate after the change, as the flow's global-route stage does
source $settings
estimate_parasitics -global_routing
net_caps grt_after
path_rows after

# Check that the signal nets kept their estimate
foreach net $signal_nets before $signal_before after [signal_caps] {
  if {abs($after - $before) > 1e-6 * abs($before) + 1e-21} {
    error "[get_full_name $net] changed from $before to $after F with the clock estimate"
  }
}
puts "clock_rc_table: [llength $signal_nets] signal nets kept their estimate"

# Write the tables
write_nets $out/nets.csv [list {*}$measured grt_after]
set stream [open $out/paths.csv w]
set columns {before after extracted}
puts $stream [join [list endpoint {*}[lmap c $columns {string cat slack_ $c}] \
  {*}[lmap c $columns {string cat clock_ $c}] {*}[lmap c $columns {string cat data_ $c}]] ,]
foreach endpoint $endpoints {
  set values {}
  foreach index {0 1 2} {
    foreach column $columns {
      lappend values [format %.2f [lindex [dict get $paths $endpoint $column] $index]]
    }
  }
  puts $stream [join [list $endpoint {*}$values] ,]
}
close $stream
exec $python $table table $out/nets.csv $out/paths.csv --paths $wanted --layers $out/layers.csv \
  --out $out/table.rst >@ stdout 2>@ stderr
puts "clock_rc_table: wrote $out/table.rst"
