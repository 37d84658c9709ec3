# Port register case

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $::env(CASE_NETLIST)
link_design port_register_case

# Size a 60 x 40 um die
initialize_floorplan -die_area {0 0 60.048 40.095} -core_area {5.022 5.13 55.026 34.965} -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place a cell at the site and row nearest to x, y in um
proc place_cell {name x y} {
  global block dbu
  set core [$block getCoreArea]
  set site [expr {round(0.054 * $dbu)}]
  set row [expr {round(0.27 * $dbu)}]
  set left [expr {[$core xMin] + round(($x * $dbu - [$core xMin]) / $site) * $site}]
  set bottom [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / $row) * $row}]
  set inst [$block findInst $name]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# Place the sample port under the north edge, the bit port over the south one
place_cell u_valid_buffer 10 33
place_cell u_valid_reg 12 31
place_cell u_data0_reg 15 33
place_cell u_data1_reg 15 31
place_cell u_ready_reg 18 31
place_cell u_ready_inverter 19 33
place_cell u_load_gate 38 6
place_cell u_bit_reg 41 6
place_cell u_hsel_reg 50 20

# Place the pins
proc pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.072 0.072} -force_to_die_boundary
}
pin smp_valid M5 10.0 40.095
pin smp_data[0] M5 14.0 40.095
pin smp_data[1] M5 15.0 40.095
pin smp_ready M5 19.0 40.095
pin bit_ready M5 38.0 0
pin bit_valid M5 42.0 0
pin clk M4 0 20.0
pin hclk M4 60.048 24.0
pin ahb_hsel M4 60.048 20.0

# Spoil the case as CASE_VARIANT asks
# far moves the valid register 30 um east, unregistered feeds it from an
# undriven net, wrong_clock clocks a data register from hclk.
set variant $::env(CASE_VARIANT)
if {$variant == "far"} {
  place_cell u_valid_reg 42 31
} elseif {$variant == "unregistered"} {
  set iterm [[$block findInst u_valid_reg] findITerm D]
  $iterm disconnect
  $iterm connect [odb::dbNet_create $block valid_undriven]
} elseif {$variant == "wrong_clock"} {
  set iterm [[$block findInst u_data0_reg] findITerm CLK]
  $iterm disconnect
  $iterm connect [$block findNet hclk]
} elseif {$variant != "good"} {
  error "unknown CASE_VARIANT $variant"
}

write_db $::env(CASE_DATABASE)
