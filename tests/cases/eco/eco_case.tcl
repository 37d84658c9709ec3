# ECO figure case
# CASE_CORNERS names the corners to load, CASE_PERIOD the clock period (ps),
# CASE_LOAD the output load and CASE_CLOCK_LOAD the root clock net's wire
# load (fF), CASE_LATE moves the port registers behind the delay chain, and
# CASE_TIGHTEN raises the setup and hold limits (ps).

# Load the case
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
set ::env(CORNERS) $::env(CASE_CORNERS)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib*]
}
read_verilog $::env(BTC_ROOT)/tests/cases/eco/eco_case.v
link_design eco_case
set block [ord::get_db_block]

# Move the port registers behind the delay chain
if {$::env(CASE_LATE)} {
  foreach name {u_in_reg u_out_reg} {
    set iterm [[$block findInst $name] findITerm CLK]
    $iterm disconnect
    $iterm connect [$block findNet c10]
  }
}

# Place the cells in a row
set x 0
foreach inst [$block getInsts] {
  $inst setLocation $x 0
  $inst setPlacementStatus PLACED
  incr x 1080
}

# Time it with a built tree
source /opt/signoff/sdc.tcl
create_clock -name core_clk -period $::env(CASE_PERIOD) [get_ports clk]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set_load $::env(CASE_LOAD) [all_outputs]
set_load $::env(CASE_CLOCK_LOAD) [get_nets c0]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside 100 [get_ports din]
set_output_delay {*}$outside 100 [get_ports dout]

# Measure and fail on a missed figure
source $::env(BTC_ROOT)/flow/scripts/eco_figures.tcl
set rows [eco_measure $::env(CASE_TIGHTEN)]
set missed {}
foreach row $rows {
  lassign $row figure value limit met where
  puts [format "%-17s %10.2f %10.2f  %-5s %s" $figure $value $limit [expr {$met ? "met" : "MISS"}] $where]
  if {!$met} {
    lappend missed $figure
  }
}
if {[eco_all_met $rows] != ![llength $missed]} {
  error "eco_all_met disagrees with the rows"
}
if {[llength $missed]} {
  error "ECO figures missed: [join $missed {, }]"
}
puts "ECO figures: every figure met"
