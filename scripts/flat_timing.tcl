# Flat timing of the top with its engines

proc step {message} {
  puts "FLAT_STEP $message"
  flush stdout
}

set corner $::env(FLAT_CORNER)
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]

# Read the libraries of the corner
step "reading [llength $::env(FLAT_LIBERTY)] Liberty files of the $corner corner"
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# Read and link the netlists
step "reading $::env(FLAT_ENGINE_NETLIST)"
read_verilog $::env(FLAT_ENGINE_NETLIST)
step "reading $::env(FLAT_TOP_NETLIST)"
read_verilog $::env(FLAT_TOP_NETLIST)
link_design btc_top
foreach instance $::env(FLAT_ENGINE_INSTANCES) {
  set found [get_cells -quiet $instance]
  if {[llength $found] != 1 || [get_property $found ref_name] ne "btc_engine"} {
    error "no btc_engine instance $instance in the top"
  }
}

# Read the parasitics of each level
step "spef begin"
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_ENGINE_SPEF) ne ""} {
  foreach instance $::env(FLAT_ENGINE_INSTANCES) {
    read_spef -path $instance $::env(FLAT_ENGINE_SPEF)
  }
}
step "spef end"

# Constrain the mode
# The clocks are propagated once the tree exists; a dry run on synthesized
# netlists keeps them ideal.
if {!$::env(FLAT_DRY_RUN)} {
  set ::clock_tree_built 1
}
step "sdc begin"
read_sdc $::env(FLAT_SDC)
step "sdc end"
if {!$::env(FLAT_DRY_RUN)} {
  set_propagated_clock [all_clocks]
}

# Give the engines' memories the derate of their typical-only views
# The top's constraints name only its own macros, while the engines' own
# constraints give these two 10% as well.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */fakeregfile_64x64]

# Report the corner's check
step "timing $check at the $corner corner"
report_parasitic_annotation
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded > $::env(FLAT_PATHS)
set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
puts [format "FLAT_RESULT %s wns %.2f tns %.2f" $check $wns $tns]
