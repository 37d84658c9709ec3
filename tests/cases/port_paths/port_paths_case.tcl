# Port path case
# CASE_STEP skew checks the port skew against CASE_TARGET ps, protect marks
# and lists the port paths and writes the database, and change resizes a
# clock buffer of a port register, then marks the paths and writes the
# database.

# Load the case at two corners
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
define_corners slow fast
foreach corner {slow fast} {
  set tag [string toupper [string index $corner 0]][string toupper [string index $corner 0]]
  read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
}
read_verilog $::env(BTC_ROOT)/tests/cases/port_paths/port_paths_case.v
link_design port_paths_case

# Place the cells in a row
set x 0
foreach inst [[ord::get_db_block] getInsts] {
  $inst setLocation $x 0
  $inst setPlacementStatus PLACED
  incr x 1080
}

# Time it with a built tree
source /opt/signoff/sdc.tcl
create_clock -name core_clk -period 909 [get_ports clk]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set_input_delay -clock core_clk 300 [get_ports din]
set_output_delay -clock core_clk 300 [get_ports dout]
set_load 4.0 [all_outputs]
source $::env(BTC_ROOT)/flow/scripts/clock_tree_tune.tcl

# Run the step
set work $::env(CASE_WORK)
switch $::env(CASE_STEP) {
  skew {
    btc_check_port_skew core_clk slow $::env(CASE_TARGET)
  }
  protect {
    lassign [btc_port_paths core_clk] cells nets
    btc_protect_port_paths $cells $nets
    btc_write_port_paths $work/port_paths.tsv $cells $nets
    write_db $work/protected.odb
  }
  change {
    set inst [[ord::get_db_block] findInst u_delay2]
    $inst swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    lassign [btc_port_paths core_clk] cells nets
    btc_protect_port_paths $cells $nets
    write_db $work/changed.odb
  }
  default {
    error "unknown CASE_STEP $::env(CASE_STEP)"
  }
}
