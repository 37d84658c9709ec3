# Port register placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the registers next to a port
# The walk runs forward from an input and back from an output, through
# buffers and gates, and stops at every flop and clock gate it meets.
proc port_registers {net forward} {
  set registers {}
  set seen [dict create [$net getId] 1]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] findMTerm CLK] != "NULL"} {
        if {[lsearch -exact $registers $inst] < 0} {
          lappend registers $inst
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} {
          continue
        }
        set next [$other getNet]
        if {$next == "NULL" || [dict exists $seen [$next getId]]} {
          continue
        }
        dict set seen [$next getId] 1
        lappend nets $next
      }
    }
  }
  return $registers
}

# Collect the core-clock ports and their pin centres
# Every sample and bit port is on the core clock.
set targets [dict create]
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match smp_* $name] && ![string match bit_* $name]} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [llength [[lindex $pins 0] getBoxes]] == 0} {
    utl::error FLW 920 "port $name has no placed pin"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set registers [port_registers [$bterm getNet] [expr {[$bterm getIoType] == "INPUT"}]]
  if {[llength $registers] == 0} {
    utl::error FLW 921 "port $name reaches no register"
  }
  foreach inst $registers {
    dict lappend targets [$inst getName] [list $pin_x $pin_y]
  }
  incr ports
}

# Add the registers that feed them from inside the same port block
# The sample port's ready is a gate of its pins and of the port's frame
# state. With only the pin registers fixed, that state stayed in the centre
# and the path from pin_sof to smp_ready crossed the chip twice.
proc block_of {name} {
  return [string range $name 0 [expr {[string last . $name] - 1}]]
}

set feeders [dict create]
foreach name [dict keys $targets] {
  set module [block_of $name]
  set data [[$block findInst $name] findITerm D]
  if {$module == "" || $data == "NULL" || [$data getNet] == "NULL"} {
    continue
  }
  foreach source [port_registers [$data getNet] 0] {
    set source_name [$source getName]
    if {[dict exists $targets $source_name] || [block_of $source_name] != $module} {
      continue
    }
    foreach pin [dict get $targets $name] {
      dict lappend feeders $source_name $pin
    }
  }
}

# Collect the link registers at the engine pins
# The configuration broadcast and the decision reads are registered again at
# each engine (Block turbo decoder specification, section Floorplan). Left
# to global placement, the engine-side registers of top-14 stayed near the
# other end of their link, up to 569 um from the engine pin, and the wire
# after them missed the engine's setup. The register that drives a cfg_ or dec_ input of an engine,
# or that takes a dec_ output, is fixed beside that pin. The load link's
# output register is left alone, because it feeds both engines of a side.
# The configuration link keeps one copy of its registers per engine through
# synthesis, so each copy is found from its own engine's pins. A register
# that feeds several engines is placed at the mean of their pins.

# Find a tie cell on a net
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set link_targets [dict create]
set link_engines [dict create]
set link_pins 0
set tied_pins 0
foreach engine $::env(ENGINES) {
  set engine_inst [$block findInst $engine]
  if {$engine_inst == "NULL"} {
    utl::error FLW 923 "engine $engine not found"
  }
  foreach iterm [$engine_inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(cfg|dec)_} $pin] || [$iterm getNet] == "NULL"} {
      continue
    }
    set registers [port_registers [$iterm getNet] [$iterm isOutputSignal]]
    if {[llength $registers] == 0} {
      if {[tied [$iterm getNet]]} {
        incr tied_pins
        continue
      }
      utl::error FLW 924 "engine pin $engine/$pin reaches no register"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      utl::error FLW 925 "engine pin $engine/$pin has no shape"
    }
    foreach inst $registers {
      if {![dict exists $targets [$inst getName]]} {
        dict lappend link_targets [$inst getName] [list $pin_x $pin_y]
        dict lappend link_engines [$inst getName] $engine
      }
    }
    incr link_pins
  }
}

# Mark the sites taken by fixed cells, row by row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc overlaps {taken y low high} {
  if {![dict exists $taken $y]} {
    return 0
  }
  foreach span [dict get $taken $y] {
    if {$low < [lindex $span 1] && [lindex $span 0] < $high} {
      return 1
    }
  }
  return 0
}

# Place each register on the free site nearest to its pins
# A register of several ports aims at their mean pin centre and is placed
# first, because its ports pass through a gate to it. A gap as wide as the
# register is kept on either side, so the port buffers and the gates in front
# of the registers find room beside them and pin access stays open.
set reach [expr {30 * $dbu}]
set farthest 0
set placed {}
set order {}
foreach name [dict keys $targets] {
  lappend order [list [llength [dict get $targets $name]] $name]
}
set order [lmap entry [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $order]] {lindex $entry 1}]
dict for {name pins} $feeders {
  dict set targets $name [lsort -unique $pins]
}
lappend order {*}[lsort -dictionary [dict keys $feeders]]
dict for {name pins} $link_targets {
  dict set targets $name $pins
}
set links [lsort -dictionary [dict keys $link_targets]]
lappend order {*}$links
set link_farthest 0
set shared_farthest 0
foreach name $order {
  set inst [$block findInst $name]
  set pins [dict get $targets $name]
  set target_x 0
  set target_y 0
  foreach pin $pins {
    set target_x [expr {$target_x + [lindex $pin 0] / double([llength $pins])}]
    set target_y [expr {$target_y + [lindex $pin 1] / double([llength $pins])}]
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  foreach row $rows {
    lassign $row bottom top left right site orient
    set dy [expr {abs(($bottom + $top) / 2.0 - $target_y)}]
    if {$dy > $reach || $right - $left < $width || $left > $target_x + $reach || $right < $target_x - $reach} {
      continue
    }
    if {$best != "" && $dy >= [lindex $best 0]} {
      continue
    }
    set gap $width
    set ideal [expr {$left + round(($target_x - $width / 2.0 - $left) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      set found ""
      foreach x [list [expr {$ideal - $step * $site}] [expr {$ideal + $step * $site}]] {
        if {$x < $left || $x + $width > $right} {
          continue
        }
        if {![overlaps $taken $bottom [expr {$x - $gap}] [expr {$x + $width + $gap}]]} {
          set found $x
          break
        }
      }
      if {$found != ""} {
        set distance [expr {abs($found + $width / 2.0 - $target_x) + $dy}]
        if {$best == "" || $distance < [lindex $best 0]} {
          set best [list $distance $found $bottom $orient]
        }
        break
      }
    }
  }
  if {$best == ""} {
    utl::error FLW 922 "no free site within [expr {$reach / $dbu}] um of the pins of $name"
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
  lappend placed $inst

  # Measure from the farthest of its pins
  set kind port
  if {[dict exists $link_engines $name]} {
    set kind [expr {[llength [lsort -unique [dict get $link_engines $name]]] > 1 ? "shared" : "link"}]
  }
  foreach pin $pins {
    set reached [expr {abs($x + $width / 2.0 - [lindex $pin 0]) + abs($y + $height / 2.0 - [lindex $pin 1])}]
    if {$kind == "port" && $reached > $farthest} {
      set farthest $reached
    } elseif {$kind == "link" && $reached > $link_farthest} {
      set link_farthest $reached
    } elseif {$kind == "shared" && $reached > $shared_farthest} {
      set shared_farthest $reached
    }
  }
}
puts [format "Port registers: %d registers of %d core-clock ports and %d registers feeding them fixed beside their pins, farthest %.2f um" \
  [expr {[llength $placed] - [dict size $feeders] - [llength $links]}] $ports [dict size $feeders] [expr {$farthest / $dbu}]]
set shared 0
dict for {name engines} $link_engines {
  if {[llength [lsort -unique $engines]] > 1} {
    incr shared
  }
}
puts [format "Link registers: %d registers of %d engine pins fixed beside their pins, farthest %.2f um, and %d registers shared by engines fixed at the mean of their pins, farthest %.2f um (%d engine pins tied off)" \
  [expr {[llength $links] - $shared}] $link_pins [expr {$link_farthest / $dbu}] $shared [expr {$shared_farthest / $dbu}] $tied_pins]
