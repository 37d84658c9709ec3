# Engine pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Keep every group within the centre third of its edge
set low_x [expr {$die_width / 3.0}]
set high_x [expr {2.0 * $die_width / 3.0}]
set low_y [expr {$die_height / 3.0}]
set high_y [expr {2.0 * $die_height / 3.0}]

# Put the clock in the middle of the south edge
# The top's tree reaches every engine from the south channel, and the
# middle of the edge is nearest to the logic column.
set clock_x [expr {round($die_width / 2.0 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $clock_x 0] -pin_size {0.024 0.192}

# Load pins north, decision, configuration and status south, scan west
set north [ports_matching $block {ld_*}]
set south [ports_matching $block {dec_* cfg_* st_* rst_n}]
set west [ports_matching $block {scan_*}]
set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" $low_x $high_x]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $low_x $high_x]
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $low_y $high_y]

set placed [expr {[llength $north] + [llength $south] + [llength $west] + 1}]
set total [llength [ports_matching $block {*}]]
if {$placed != $total} {
  utl::error FLW 903 "pin groups hold $placed of $total signal pins"
}
puts "Pins: [llength $north] north, [expr {[llength $south] + 1}] south, [llength $west] west"
