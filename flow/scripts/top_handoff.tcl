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
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
set start [clock seconds]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $dir/${name}_$corner.spef
puts "Wrote $dir/${name}_$corner.spef in [expr {[clock seconds] - $start}] s"

# Report the corner
read_spef $dir/${name}_$corner.spef
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min
report_tns
