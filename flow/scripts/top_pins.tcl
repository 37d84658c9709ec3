# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set engine [[ord::get_db] findMaster btc_engine]
set engine_end [expr {$::env(TOP_WEST_COLUMN) + [$engine getWidth] / double($dbu)}]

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

# Put the core clock in the middle of the south edge
# The clock tree runs along the south channel, past every engine's clock pin.
set clock_x [expr {round($die_width / 2.0 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $clock_x 0] -pin_size {0.024 0.192}

# Samples enter at the west end of the north edge, bits leave at the east
# end of the south edge, and the fabric side sits on the east edge.
set samples [ports_matching $block {smp_*}]
set bits [ports_matching $block {bit_*}]
set fabric [ports_matching $block {ahb_* hclk hresetn}]
set resets [ports_matching $block {rst_n}]
set_io_pin_constraint -pin_names $samples -region [format "top:0-%.3f" $engine_end]
set_io_pin_constraint -pin_names $bits -region [format "bottom:%.3f-%.3f" [expr {$die_width - $engine_end}] $die_width]
set_io_pin_constraint -pin_names $fabric -region [format "right:0-%.3f" $die_height]
set_io_pin_constraint -pin_names $resets -region [format "bottom:%.3f-%.3f" [expr {$clock_x - 20}] [expr {$clock_x + 20}]]

# Put each engine's four chains on the south edge below that engine
# Chains 0 to 15 run inside the engines, which lie up to 700 um from the
# west edge, so their ports stay beside them.
set engine_scan 0
foreach name $::env(ENGINES) {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set first [expr {4 * $engine_scan}]
  set names {}
  for {set chain $first} {$chain < $first + 4} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  incr engine_scan
}

# Keep the scan enable and the top's own chains on the west edge
set scan [ports_matching $block {scan_en scan_in?1[678]? scan_out?1[678]?}]
set_io_pin_constraint -pin_names $scan -region [format "left:0-%.3f" $die_height]

set placed [expr {[llength $samples] + [llength $bits] + [llength $fabric] + [llength $resets] +
                  [llength $scan] + 8 * $engine_scan + 1}]
set total [llength [ports_matching $block {*}]]
if {$placed != $total} {
  utl::error FLW 913 "pin groups hold $placed of $total signal pins"
}
puts "Pins: [llength $samples] samples north, [llength $bits] bits south, [llength $fabric] fabric east,\
  [expr {8 * $engine_scan}] engine scan south, [llength $scan] scan west"
