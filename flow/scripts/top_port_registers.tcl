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
# after them missed the engine's setup. The register that drives a cfg_ or
# dec_ input of an engine, or that takes a dec_ output, is fixed beside that
# pin. The configuration link keeps one copy of its registers per engine
# through synthesis, so each copy is found from its own engine's pins. A
# register that feeds several engines is placed at the mean of their pins.
#
# The load link has one register set per engine (Block turbo decoder
# specification, section Load links). Its beats and read select reach the
# ld_ inputs through the AND-OR mux, and ld_ready reaches the read select,
# count, valid, credit and ready registers through gates. The select to mux
# to pin path takes about 220 ps before any wire, so the whole set is fixed
# beside its own engine's ld_ pins. The write select and the beats' clock
# gates reach no engine pin and are left to global placement.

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
set load_registers [dict create]
set other_registers [dict create]
set link_pins 0
set load_pins 0
set tied_pins 0
set load_tied_pins 0
foreach engine $::env(ENGINES) {
  set engine_inst [$block findInst $engine]
  if {$engine_inst == "NULL"} {
    utl::error FLW 923 "engine $engine not found"
  }
  foreach iterm [$engine_inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(cfg|dec|ld)_} $pin] || [$iterm getNet] == "NULL"} {
      continue
    }
    set load [string match ld_* $pin]
    set registers [port_registers [$iterm getNet] [$iterm isOutputSignal]]
    if {[llength $registers] == 0} {
      if {[tied [$iterm getNet]]} {
        incr [expr {$load ? "load_tied_pins" : "tied_pins"}]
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
        dict set [expr {$load ? "load_registers" : "other_registers"}] [$inst getName] 1
      }
    }
    incr [expr {$load ? "load_pins" : "link_pins"}]
  }
}

# Count a register found from both kinds of pin with the other links
foreach name [dict keys $load_registers] {
  if {[dict exists $other_registers $name]} {
    dict unset load_registers $name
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

# Find the free site of a row nearest to an ideal one
# A site is free when the register and a gap on either side overlap no
# fixed cell. The search scans the blocked spans once, not site by site,
# because the load-link sets fill whole rows and a site-by-site walk took
# minutes. Of two equally near sites the western one is taken.
proc nearest_free {taken y left right site width gap ideal reach} {
  set steps [expr {$reach / $site}]
  set low [expr {max($left, $ideal - $steps * $site)}]
  set high [expr {min($right - $width, $ideal + $steps * $site)}]
  set blocked {}
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lappend blocked [list [expr {[lindex $span 0] - $width - $gap}] [expr {[lindex $span 1] + $gap}]]
    }
  }
  lappend blocked [list [expr {$high + 1}] [expr {$high + 1}]]
  set best ""
  set start $low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span from to
    set end [expr {min($from, $high)}]
    if {$start <= $end} {
      set first [expr {$left + (($start - $left + $site - 1) / $site) * $site}]
      set last [expr {$left + (($end - $left) / $site) * $site}]
      if {$first <= $last} {
        set x [expr {min(max($ideal, $first), $last)}]
        if {$best == "" || abs($x - $ideal) < abs($best - $ideal)} {
          set best $x
        }
      }
    }
    set start [expr {max($start, $to)}]
    if {$start > $high} {
      break
    }
  }
  return $best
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
set links {}
foreach name [lsort -dictionary [dict keys $link_targets]] {
  if {![dict exists $load_registers $name]} {
    lappend links $name
  }
}
lappend order {*}$links

# Order each load-link set from west to east
# The read select and the ready registers take many pins and go first. The
# beats follow in the order of their pins, so that the four beats of one pin
# end next to each other and next to their mux.
set loads {}
dict for {name pins} [dict filter $link_targets script {name pins} {dict exists $load_registers $name}] {
  set mean_x 0
  foreach pin $pins {
    set mean_x [expr {$mean_x + [lindex $pin 0] / double([llength $pins])}]
  }
  lappend loads [list [llength $pins] $mean_x $name]
}
set loads [lsort -integer -decreasing -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $loads]]]
lappend order {*}[lmap entry $loads {lindex $entry 2}]
set link_farthest 0
set shared_farthest 0
set load_farthest 0
set load_shared_farthest 0
set load_sets [dict create]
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
    set found [nearest_free $taken $bottom $left $right $site $width $gap $ideal $reach]
    if {$found != ""} {
      set distance [expr {abs($found + $width / 2.0 - $target_x) + $dy}]
      if {$best == "" || $distance < [lindex $best 0]} {
        set best [list $distance $found $bottom $orient]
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
    if {[dict exists $load_registers $name]} {
      set kind load_$kind
    }
  }
  set register_farthest 0
  foreach pin $pins {
    set reached [expr {abs($x + $width / 2.0 - [lindex $pin 0]) + abs($y + $height / 2.0 - [lindex $pin 1])}]
    set register_farthest [expr {max($register_farthest, $reached)}]
    if {$kind == "port" && $reached > $farthest} {
      set farthest $reached
    } elseif {$kind == "link" && $reached > $link_farthest} {
      set link_farthest $reached
    } elseif {$kind == "shared" && $reached > $shared_farthest} {
      set shared_farthest $reached
    } elseif {$kind == "load_link" && $reached > $load_farthest} {
      set load_farthest $reached
    } elseif {$kind == "load_shared" && $reached > $load_shared_farthest} {
      set load_shared_farthest $reached
    }
  }

  # Tally each engine's load-link set
  if {$kind == "load_link"} {
    set engine [lindex [dict get $link_engines $name] 0]
    if {![dict exists $load_sets $engine]} {
      dict set load_sets $engine {0 0 0 0}
    }
    lassign [dict get $load_sets $engine] beats beat_farthest others other_farthest
    if {[string match {*.beat*} $name]} {
      incr beats
      set beat_farthest [expr {max($beat_farthest, $register_farthest)}]
    } else {
      incr others
      set other_farthest [expr {max($other_farthest, $register_farthest)}]
    }
    dict set load_sets $engine [list $beats $beat_farthest $others $other_farthest]
  }
}
puts [format "Port registers: %d registers of %d core-clock ports and %d registers feeding them fixed beside their pins, farthest %.2f um" \
  [expr {[llength $placed] - [dict size $feeders] - [llength $links] - [llength $loads]}] $ports [dict size $feeders] [expr {$farthest / $dbu}]]
set shared 0
foreach name $links {
  if {[llength [lsort -unique [dict get $link_engines $name]]] > 1} {
    incr shared
  }
}
puts [format "Link registers: %d registers of %d engine pins fixed beside their pins, farthest %.2f um, and %d registers shared by engines fixed at the mean of their pins, farthest %.2f um (%d engine pins tied off)" \
  [expr {[llength $links] - $shared}] $link_pins [expr {$link_farthest / $dbu}] $shared [expr {$shared_farthest / $dbu}] $tied_pins]

# Report the load link
set load_shared 0
foreach entry $loads {
  if {[llength [lsort -unique [dict get $link_engines [lindex $entry 2]]]] > 1} {
    incr load_shared
  }
}
puts [format "Load link registers: %d registers of %d engine pins fixed beside their pins, farthest %.2f um, and %d registers shared by engines fixed at the mean of their pins, farthest %.2f um (%d engine pins tied off)" \
  [expr {[llength $loads] - $load_shared}] $load_pins [expr {$load_farthest / $dbu}] $load_shared [expr {$load_shared_farthest / $dbu}] $load_tied_pins]
foreach engine $::env(ENGINES) {
  if {![dict exists $load_sets $engine]} {
    utl::error FLW 926 "engine $engine has no load-link registers of its own"
  }
  lassign [dict get $load_sets $engine] beats beat_farthest others other_farthest
  puts [format "Load link set of %s: %d beat registers, farthest %.2f um, and %d other registers, farthest %.2f um" \
    $engine $beats [expr {$beat_farthest / $dbu}] $others [expr {$other_farthest / $dbu}]]
}
