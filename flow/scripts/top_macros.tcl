# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set channel_x [expr {$site_width * floor($::env(TOP_CHANNEL) / $site_width + 1e-6)}]
set channel_y [expr {$row_height * floor($::env(TOP_CHANNEL) / $row_height + 1e-6)}]
set west [expr {$site_width * ceil($::env(TOP_WEST_COLUMN) / $site_width - 1e-6)}]
set east [expr {$site_width * ceil($::env(TOP_EAST_COLUMN) / $site_width - 1e-6)}]

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Put the clock pin, and with it the pin edge, nearest a target point
proc orient_towards {inst clock_pin orientations x y target_x target_y dbu} {
  set best ""
  set best_distance 0
  foreach orientation $orientations {
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set pin [[$inst findITerm $clock_pin] getBBox]
    set distance [expr {abs(([$pin xCenter] / double($dbu)) - $target_x) +
                        abs(([$pin yCenter] / double($dbu)) - $target_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $orientation
      set best_distance $distance
    }
  }
  return $best
}

# Place the engines in pairs either side of the centre region
# Channels of at most 12 um separate them from each other, from the centre
# region and from the north and south edges of the core.
set engines {}
foreach name $::env(ENGINES) {
  set inst [$block findInst $name]
  if {$inst == "NULL" || [[$inst getMaster] getName] != "btc_engine"} {
    utl::error FLW 911 "no btc_engine instance $name"
  }
  lappend engines $inst
}
set engine_width [expr {[[[lindex $engines 0] getMaster] getWidth] / double($dbu)}]
set west_x [expr {$core_x0 + $west}]
set east_x [expr {$core_x1 - $east - $engine_width}]
set engine_x [list $west_x \
  [expr {$west_x + $engine_width + $channel_x}] \
  [expr {$east_x - $engine_width - $channel_x}] \
  $east_x]
set engine_y [expr {$core_y0 + $channel_y}]
foreach inst $engines x $engine_x {
  place_macro -macro_name [$inst getName] -location [list $x $engine_y] -orientation R0
  puts [format "Engine %-10s at %8.3f %8.3f R0" [$inst getName] $x $engine_y]
}

# Place the frame store in three columns with two pin channels
# The region between the engine pairs is shared out from its centre, and
# each memory turns its pin edge towards the demapper in the middle.
set centre_x0 [expr {[lindex $engine_x 1] + $engine_width + $channel_x}]
set centre_x1 [expr {[lindex $engine_x 2] - $channel_x}]
set middle_x [expr {($centre_x0 + $centre_x1) / 2.0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram7_256x256" &&
      [string match $::env(FRAME_STORE) [$inst getName]]} {
    lappend memories $inst
  }
}
if {[llength $memories] != 3} {
  utl::error FLW 912 "expected three frame-store memories, found [llength $memories]"
}
set memory_width [expr {[[[lindex $memories 0] getMaster] getWidth] / double($dbu)}]
set memory_height [expr {[[[lindex $memories 0] getMaster] getHeight] / double($dbu)}]
set pitch [expr {$memory_width + $::env(TOP_PIN_CHANNEL)}]
set first_x [expr {$middle_x - 1.5 * $memory_width - $::env(TOP_PIN_CHANNEL)}]
set y [snap [expr {$middle_y - $memory_height / 2.0}] $core_y0 $row_height]
set column 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories] {
  set x [snap [expr {$first_x + $column * $pitch}] $core_x0 $site_width]
  set orientation [orient_towards $inst clk {R0 MX MY R180} $x $y $middle_x $middle_y $dbu]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "Frame store %-44s at %8.3f %8.3f %s" [$inst getName] $x $y $orientation]
  incr column
}
