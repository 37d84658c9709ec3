# Top outline

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set engine [$db findMaster btc_engine]
set memory [$db findMaster fakeram7_256x256]
if {$engine == "NULL" || $memory == "NULL"} {
  utl::error FLW 910 "btc_engine or fakeram7_256x256 has no LEF"
}
set engine_width [expr {[$engine getWidth] / double($dbu)}]
set engine_height [expr {[$engine getHeight] / double($dbu)}]
set memory_width [expr {[$memory getWidth] / double($dbu)}]

# Add up the strip from west to east
# Every piece is a whole number of sites wide and rows high, with the
# channels rounded down so that none is wider than specified.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set channel_x [expr {$site_width * floor($::env(TOP_CHANNEL) / $site_width + 1e-6)}]
set channel_y [expr {$row_height * floor($::env(TOP_CHANNEL) / $row_height + 1e-6)}]
set west [expr {$site_width * ceil($::env(TOP_WEST_COLUMN) / $site_width - 1e-6)}]
set east [expr {$site_width * ceil($::env(TOP_EAST_COLUMN) / $site_width - 1e-6)}]

# The centre region holds three frame-store columns and two pin channels.
set centre [expr {3 * $memory_width + 2 * $::env(TOP_PIN_CHANNEL)}]
set centre [expr {$site_width * ceil($centre / $site_width - 1e-6)}]
set core_width [expr {$west + 4 * $engine_width + 4 * $channel_x + $centre + $east}]
set core_height [expr {$engine_height + 2 * $channel_y}]

set margin $::env(TOP_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Top engines %.2f x %.2f um, centre region %.2f um wide" $engine_width $engine_height $centre]
puts [format "Top die %.2f x %.2f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
