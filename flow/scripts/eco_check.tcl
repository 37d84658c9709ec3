# ECO figures after the route

# Read the ECO's final database and its own extraction
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BTC_ROOT)/flow/scripts/eco_figures.tcl
eco_load 6_final.odb $::env(RESULTS_DIR)/6_final.spef 6_final.sdc

# Measure and append to the report
set tightening [expr {[env_var_exists_and_non_empty ECO_TEST_TIGHTEN_PS] ? $::env(ECO_TEST_TIGHTEN_PS) : 0.0}]
set figures [eco_measure $tightening]
eco_write_rows $::env(REPORTS_DIR)/eco.rpt route $figures
report_check_types -max_slew -max_capacitance -violators
