# Link register clocks on the tree database

# Read the tree database as the tree stage reads it
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(BTC_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(BTC_ROOT)/flow/scripts/clock_tree_tune.tcl
source $::env(BTC_ROOT)/flow/scripts/top_port_clock.tcl
source $::env(BTC_ROOT)/flow/scripts/top_link_clock.tcl
source $::env(BTC_ROOT)/flow/scripts/scan_reorder.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the engine latency from the views as the tree does
set stream [open $::env(ENGINE_VIEWS)/btc_engine_slow.lib]
set text [read $stream]
close $stream
foreach side {min max} {
  if {![regexp [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $side] $text -> latency($side)]} {
    error "no $side clock tree path in the engine's slow view"
  }
}
set ::btc_engine_latency [expr {($latency(min) + $latency(max)) / 2.0}]
puts "Engine latency $::btc_engine_latency ps"

# Number new cells after the tree's own
foreach {pattern counter} {{^clkbuf_port_feed_(\d+)$} btc_port_feeds {^clkbuf_split_(\d+)$} btc_clock_splits} {
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> number]} {
      set ::$counter [expr {max([set ::$counter], $number)}]
    }
  }
}

# Path classes by their engine pins
proc link_pins {} {
  set classes {}
  dict set classes ld_in [get_pins u_engine*/ld_* -filter "direction == input"]
  dict set classes ld_out [get_pins u_engine*/ld_* -filter "direction == output"]
  dict set classes cfg_in [get_pins u_engine*/cfg_* -filter "direction == input"]
  dict set classes dec_in [get_pins u_engine*/dec_* -filter "direction == input"]
  dict set classes dec_out [get_pins u_engine*/dec_* -filter "direction == output"]
  return $classes
}

proc path_summary {paths} {
  if {![llength $paths]} {
    return "no path"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc count_failing {scene min_max arguments} {
  return [llength [find_timing_paths -scenes $scene -path_delay $min_max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 {*}$arguments]]
}

proc report_figures {label} {
  global block
  foreach {scene min_max} {slow max fast min} {
    puts [format "Figures %s: %s %s worst %.1f ps, total %.1f ps, %d endpoints below 0" $label $scene $min_max \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]] [count_failing $scene $min_max {}]]
  }

  # Paths at the engine pins, each way
  dict for {class pins} [link_pins] {
    set side [expr {[string match *_in $class] ? "-to" : "-from"}]
    foreach {scene min_max} {slow max fast min} {
      set paths [find_timing_paths -scenes $scene -path_delay $min_max $side $pins -group_path_count 1 -endpoint_path_count 1]
      puts [format "Figures %s: %s %s %s worst %s, %d endpoints below 0" $label $class $scene $min_max \
        [path_summary $paths] [count_failing $scene $min_max [list $side $pins]]]
    }
  }

  # Paths into the link registers from inside the top
  set registers [btc_engine_side_registers $::env(ENGINES)]
  set pins {}
  dict for {name entry} $registers {
    foreach pin {D SI} {
      set iterm [[lindex $entry 1] findITerm $pin]
      if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
        lappend pins [get_pins "$name/$pin"]
      }
    }
  }
  foreach {scene min_max} {slow max fast min} {
    set paths [find_timing_paths -scenes $scene -path_delay $min_max -to $pins -group_path_count 1 -endpoint_path_count 1]
    puts [format "Figures %s: into link registers %s %s worst %s, %d endpoints below 0" $label $scene $min_max \
      [path_summary $paths] [count_failing $scene $min_max [list -to $pins]]]
  }
  set ungated {}
  foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      set below [btc_link_flops_below [[$inst findITerm GCLK] getNet]]
      if {[llength $below] && [dict exists $registers [[lindex $below 0] getName]]} {
        lappend ungated [get_pins "[$inst getName]/ENA"]
      }
    }
  }
  if {[llength $ungated]} {
    foreach {scene min_max} {slow max fast min} {
      set paths [find_timing_paths -scenes $scene -path_delay $min_max -to $ungated -group_path_count 1 -endpoint_path_count 1]
      puts [format "Figures %s: link clock gate enables (%d) %s %s worst %s" $label [llength $ungated] $scene $min_max \
        [path_summary $paths]]
    }
  }

  # Port registers as sign-off counts them
  set ::btc_scan_ends 1
  foreach scene {slow fast} {
    lassign [btc_port_skew core_clk $scene] worst register count mean
    puts [format "Figures %s: port skew %s %.1f ps at %s, %d port registers, mean %.1f ps" $label $scene $worst $register $count $mean]
  }

  # Clock offsets of the link sets
  foreach scene {slow fast} {
    set mean [mean_clock_arrival core_clk $scene]
    set groups {}
    dict for {name entry} $registers {
      lassign $entry engine inst
      set box [[$block findInst $engine] getBBox]
      lassign [btc_inst_point $inst] x y
      set side [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? "north" : "south"}]
      regexp {^(u_[a-z_]+[0-9]?)} $name -> module
      dict lappend groups "$engine $side $module" [expr {[btc_clock_arrival [get_pins "$name/CLK"] core_clk $scene] - $mean}]
    }
    foreach key [lsort [dict keys $groups]] {
      set offsets [dict get $groups $key]
      puts [format "Figures %s: link clocks %s %-40s %4d registers %+7.1f to %+7.1f ps, mean %+7.1f ps" $label $scene $key \
        [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [btc_mean $offsets]]
    }
    foreach engine $::env(ENGINES) {
      set pin [get_pins $engine/clk]
      set arrival [expr {$scene eq "slow" ? [get_property $pin arrival_max_rise] : [btc_clock_arrival $pin core_clk fast]}]
      puts [format "Figures %s: engine clock %s %s pin %.1f ps, with the latency %+.1f ps from the mean %.1f ps" $label $scene $engine \
        $arrival [expr {[btc_engine_clock $engine] - $mean}] $mean]
    }
  }
}

proc report_worst {label} {
  foreach {scene min_max} {slow max fast min} {
    foreach path [find_timing_paths -scenes $scene -path_delay $min_max -group_path_count 12 -endpoint_path_count 1 -sort_by_slack] {
      puts [format "Worst %s %s %s: %.1f ps %s -> %s" $label $scene $min_max [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

set parts $::env(READ_PARTS)
if {"before" in $parts} {
  report_figures before
  report_worst before
}

# Feed the link sets as the tree would
set clock_cells_before [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^(clkbuf_|link_clock_delay|port_clock_delay|wire|max_length|delaybuf_)}]]
btc_feed_link_sets core_clk slow BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_L 60 2
set placed {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_link|link_clock_delay)} [$inst getName]]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
detailed_placement
set macro_boxes {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    lappend macro_boxes [$macro getBBox]
  }
}
set moved 0.0
set over 0
dict for {name location} $placed {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set moved [expr {max($moved, (abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / double($dbu))}]
  set box [$inst getBBox]
  foreach other $macro_boxes {
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      incr over
    }
  }
}
puts [format "Link clock cells: %d placed, legalized up to %.1f um away, %d over a macro" [dict size $placed] $moved $over]
estimate_parasitics -placement
btc_trim_link_sets core_clk slow BUFx2_ASAP7_75t_L
detailed_placement
read_sdc $::env(BTC_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Replay the tree's steps after the feeds
set ::btc_scan_ends 0
btc_balance_port_registers core_clk slow 25.0 BUFx2_ASAP7_75t_L
btc_feed_port_registers core_clk slow 25.0 60 BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement
btc_repair_clock_slew 40
detailed_placement
estimate_parasitics -placement
btc_trim_link_sets core_clk slow BUFx2_ASAP7_75t_L
btc_balance_port_registers core_clk slow 25.0 BUFx2_ASAP7_75t_L
set ::btc_scan_ends 1
btc_end_scan_chains core_clk slow 25.0 100
btc_balance_port_registers core_clk slow 25.0 BUFx2_ASAP7_75t_L
btc_feed_port_registers core_clk slow 25.0 60 BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_L
detailed_placement
check_placement -verbose
read_sdc $::env(BTC_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_cells_after [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^(clkbuf_|link_clock_delay|port_clock_delay|wire|max_length|delaybuf_)}]]
puts "Clock cells: $clock_cells_before before, $clock_cells_after after"
btc_report_clock_slew 10

report_figures after
report_worst after
if {[info exists ::env(READ_WRITE)] && $::env(READ_WRITE) ne ""} {
  write_db $::env(READ_WRITE)
}
puts "Reading done"
