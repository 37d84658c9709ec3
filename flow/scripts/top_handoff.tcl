# Top parasitics for integration

# Load one corner only
set corner $::env(HANDOFF_CORNER)
set name $::env(DESIGN_NAME)
set dir $::env(HANDOFF_DIR)
file mkdir $dir
foreach view $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $view
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the functional constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extract the routed wires
# The platform's rules hold one process corner, so every corner's SPEF has
# the same wires and the corner only picks the cell views of the report.
# The old file is removed first, because write_spef leaves it in place when
# the extraction found no wires.
set spef $dir/${name}_$corner.spef
file delete $spef
set start [clock seconds]
if {$::env(HANDOFF_PARASITICS) eq "extracted"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
} elseif {$::env(HANDOFF_PARASITICS) eq "placement"} {
  # Write the placement estimate for a trial before the top is routed
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement -spef_file $spef
} else {
  error "HANDOFF_PARASITICS is '$::env(HANDOFF_PARASITICS)', not extracted or placement"
}
if {![file exists $spef]} {
  error "no parasitics were written to $spef"
}
puts "Wrote $spef ($::env(HANDOFF_PARASITICS)) in [expr {[clock seconds] - $start}] s"

# Report the corner
read_spef $spef
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min
report_tns
