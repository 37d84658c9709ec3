# Engine-side register feeds on the global-route database

# Read the database as sign-off's functional mode reads it
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(BTC_ROOT)/flow/scripts/top_clock_rc.tcl
source $::env(BTC_ROOT)/flow/scripts/clock_estimate.tcl
set ::btc_parasitics -global_routing
estimate_parasitics -global_routing
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(BTC_ROOT)/constraints/btc_top_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(BTC_ROOT)/flow/scripts/clock_tree_tune.tcl
source $::env(BTC_ROOT)/flow/scripts/top_port_clock.tcl

proc report_figures {label} {
  foreach {scene min_max} {slow max fast min} {
    set failing [llength [find_timing_paths -scenes $scene -path_delay $min_max -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]]
    puts [format "Figures %s: %s %s worst %.1f ps, total %.1f ps, %d endpoints below 0" $label $scene $min_max \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]] $failing]
  }
  set ::btc_scan_ends 1
  foreach scene {slow fast} {
    lassign [btc_port_skew core_clk $scene] worst register count mean
    puts [format "Figures %s: port skew %s %.1f ps at %s, %d port registers" $label $scene $worst $register $count]
  }
}

# Registers fixed at the engines
proc engine_side_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![regexp {^(u_load_(west|east)\.g_engine|u_config_link\.g_engine|u_decision_link)} $name]} {
      continue
    }
    if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getPlacementStatus] eq "FIRM"} {
      lappend pins $pin
    }
  }
  return $pins
}

report_figures before

# Feed the late engine-side leaves as the tree feeds late port registers
# The feed procedure takes its registers from btc_port_register_clock_pins,
# so that list is swapped for the engine-side registers during the call.
set ::btc_scan_ends 0

# Number the new feeds after the tree's own
# The counter starts at 0 in a new session, and a name the tree already
# used makes dbInst_create return NULL.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clkbuf_port_feed_(\d+)$} [$inst getName] -> number]} {
    set ::btc_port_feeds [expr {max($::btc_port_feeds, $number)}]
  }
}
puts "Feeds numbered from [expr {$::btc_port_feeds + 1}]"
rename btc_port_register_clock_pins btc_saved_port_register_clock_pins
proc btc_port_register_clock_pins {clock} {
  return [engine_side_clock_pins $clock]
}
btc_feed_port_registers core_clk slow 25.0 60 BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_L
rename btc_port_register_clock_pins ""
rename btc_saved_port_register_clock_pins btc_port_register_clock_pins
detailed_placement
estimate_parasitics -global_routing

report_figures after
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "After, setup: %.1f ps %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach path [find_timing_paths -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "After, hold: %.1f ps %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
