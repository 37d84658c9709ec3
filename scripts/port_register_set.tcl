# Registers on port paths, as the flow balances them or as a mode times them
# Run by scripts/check_port_register_set.py, one session a list:
#   PORTSET_KIND=flow   the tree script's own list (btc_port_register_clock_pins),
#                       with the flow's constraints
#   PORTSET_KIND=timed  the registers that the mode's constraints time against a
#                       port: endpoints of paths from data inputs, startpoints of
#                       paths to outputs, as sign-off's modes read them
# Each register is printed as "PORTSET_REGISTER name", and the session ends
# with "PORTSET_DONE count".

# The design is a database, or a netlist with PORTSET_LEF and PORTSET_TOP.
foreach name {PORTSET_DESIGN PORTSET_LIBERTY PORTSET_SDC PORTSET_CLOCK PORTSET_KIND} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port_register_set: $name is not set"
  }
}
foreach file $::env(PORTSET_LIBERTY) {
  read_liberty $file
}
if {[string match *.odb $::env(PORTSET_DESIGN)]} {
  read_db $::env(PORTSET_DESIGN)
} else {
  foreach file $::env(PORTSET_LEF) {
    read_lef $file
  }
  read_verilog $::env(PORTSET_DESIGN)
  link_design $::env(PORTSET_TOP)
}
read_sdc $::env(PORTSET_SDC)
set clock $::env(PORTSET_CLOCK)
if {![llength [get_clocks -quiet $clock]]} {
  error "port_register_set: no clock $clock in $::env(PORTSET_SDC)"
}

set names {}
if {$::env(PORTSET_KIND) eq "flow"} {
  source $::env(PORTSET_TREE_SCRIPT)
  foreach pin [btc_port_register_clock_pins $clock] {
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
} elseif {$::env(PORTSET_KIND) eq "timed"} {
  # Registers of the clock, macros aside, as the tree script takes them
  set registers {}
  foreach cell [all_registers -edge_triggered -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst != "NULL" && ![[$inst getMaster] isBlock]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  set count_args {-group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint}
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  # A path's end at a port (a path through the block) names no register
  proc port_register_cell {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
      return {}
    }
    return [get_cells -of_objects $pin]
  }
  set ends {}
  if {[llength $inputs]} {
    foreach path_end [find_timing_paths -from $inputs -path_delay max {*}$count_args] {
      lappend ends {*}[port_register_cell [get_property $path_end endpoint]]
    }
  }
  if {[llength $outputs]} {
    foreach path_end [find_timing_paths -to $outputs -path_delay max {*}$count_args] {
      lappend ends {*}[port_register_cell [get_property $path_end startpoint]]
    }
  }
  foreach cell $ends {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
      dict set names $name 1
    }
  }
} else {
  error "port_register_set: PORTSET_KIND is $::env(PORTSET_KIND), not flow or timed"
}
foreach name [lsort [dict keys $names]] {
  puts "PORTSET_REGISTER $name"
}
puts "PORTSET_DONE [dict size $names]"
