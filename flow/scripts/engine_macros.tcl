# Engine macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Find each memory by its hierarchical name
# Channel memories take the north corners beside the load pins, extrinsic
# memories the south corners, and the two-port stands above the decision pins.
proc find_memory {block master_pattern name_pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 902 "expected one $master_pattern matching $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Put the clock pin, and with it the pin edge, nearest the core centre
proc orient_towards_centre {inst clock_pin orientations x y centre_x centre_y dbu} {
  set best ""
  set best_distance 0
  foreach orientation $orientations {
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set pin [[$inst findITerm $clock_pin] getBBox]
    set distance [expr {abs(([$pin xCenter] / double($dbu)) - $centre_x) +
                        abs(([$pin yCenter] / double($dbu)) - $centre_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $orientation
      set best_distance $distance
    }
  }
  return $best
}

proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction > 0 ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

# Place the four 64x256 memories flush with the core corners
set corners {
  north_west MEMORY_NORTH_WEST west north
  north_east MEMORY_NORTH_EAST east north
  south_west MEMORY_SOUTH_WEST west south
  south_east MEMORY_SOUTH_EAST east south
}
foreach {corner variable side_x side_y} $corners {
  set inst [find_memory $block fakeram7_64x256 $::env($variable)]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {$side_x == "west"} {
    set x $core_x0
  } else {
    set x [snap [expr {$core_x1 - $width}] $core_x0 $site_width -1]
  }
  if {$side_y == "south"} {
    set y $core_y0
  } else {
    set y [snap [expr {$core_y1 - $height}] $core_y0 $row_height -1]
  }
  set orientation [orient_towards_centre $inst clk {R0 MX MY R180} $x $y $centre_x $centre_y $dbu]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "Memory %-12s %-40s at %8.3f %8.3f %s" $corner [$inst getName] $x $y $orientation]
}

# Stand the two-port in the logic column above the decision pins
# It stays upright so that its M4 supply pins cross the M5 straps, and
# 14 um of rows below it keep room for the decision port registers.
set inst [find_memory $block fakeregfile_64x64 $::env(MEMORY_DECISIONS)]
set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
set x [snap [expr {$centre_x - $width / 2.0}] $core_x0 $site_width -1]
set y [snap [expr {$core_y0 + 14.0}] $core_y0 $row_height 1]
set orientation [orient_towards_centre $inst rclk {R0 MX MY R180} $x $y $centre_x $centre_y $dbu]
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
puts [format "Memory %-12s %-40s at %8.3f %8.3f %s" decisions [$inst getName] $x $y $orientation]
