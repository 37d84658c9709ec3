# Bump feed points for the top's drop analysis

# Each rail has bumps at a 50 um pitch on the M9 straps under the bump
# columns, the two rails staggered by half a pitch, and each bump feeds five
# points along 16 um of the strap beneath it. Writes the [power] sources of
# signoff/btc_top.toml to BUMP_SOURCES.
read_db $::env(BUMP_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set pitch 50.0
set out [open $::env(BUMP_SOURCES) w]

# Place the bumps on each rail's straps
foreach {name first} [list VDD [expr {$middle - 3.5 * $pitch / 2}] VSS [expr {$middle - 2.5 * $pitch / 2}]] {
  set bumps {}
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  # Keep the straps that lie under the bump columns
  set straps [lsort -real -index 0 $straps]
  set origin [lindex $straps 0 0]
  foreach strap $straps {
    lassign $strap x low high
    set offset [expr {fmod($x - $origin + 1.0, $pitch)}]
    if {$offset > 2.0} {
      continue
    }
    for {set y $first} {$y + 8 <= $high} {set y [expr {$y + $pitch}]} {
      if {$y - 8 < $low} {
        continue
      }
      set points {}
      foreach step {-8 -4 0 4 8} {
        lappend points [format {["M9", %.2f, %.2f]} $x [expr {$y + $step}]]
      }
      lappend bumps [join $points ", "]
    }
  }
  puts "$name: [llength $straps] straps, [llength $bumps] bumps"
  puts $out "sources.$name = \[\n  [join $bumps ",\n  "],\n\]"
}
close $out
puts "Wrote $::env(BUMP_SOURCES)"
