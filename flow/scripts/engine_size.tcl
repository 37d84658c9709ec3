# Engine outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area, with flops as their scan twins
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match $::env(SCAN_FLOP_PATTERN) $name]} {
    regsub {^DFFHQNx} $name SDFHx twin_name
    set twin [$db findMaster $twin_name]
    if {$twin == "NULL"} {
      utl::error FLW 901 "no scan twin $twin_name for $name"
    }
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Solve for the core
# The top strip is end columns, four engines, four channels and the centre
# region wide, and one engine plus two channels high, at 4:1. That makes the
# engine 29.5 um narrower than it is high.
set core_area [expr {($cell_area + $macro_area) / $::env(ENGINE_UTILIZATION)}]
set narrower 29.5
set core_height [expr {($narrower + sqrt($narrower * $narrower + 4.0 * $core_area)) / 2.0}]
set core_width [expr {$core_area / $core_height}]

# Round the die to whole 1.08 um steps
set margin $::env(ENGINE_CORE_MARGIN)
set step 1.08
set die_width [expr {$step * ceil(($core_width + 2 * $margin) / $step)}]
set die_height [expr {$step * ceil(($core_height + 2 * $margin) / $step)}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Engine cells %.1f um2 with %d scan flops, macros %.1f um2" $cell_area $flops $macro_area]
puts [format "Engine die %.2f x %.2f um, core utilization %.1f%%" $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]]
