# Scan flop insertion

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
# Synthesis removes the net of an unread port, so it may need a new one.
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap each plain flop for the scan flop of the same drive and flavour
# The scan flop has two more pins than its twin, so the instance is rebuilt
# under its own name and reconnected.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match $::env(SCAN_FLOP_PATTERN) [$master getName]]} {
    continue
  }
  regsub {^DFFHQNx} [$master getName] SDFHx twin_name
  set twin [$db findMaster $twin_name]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Connect the test enable of every clock gate
# clockgate tied SE low, so the tie cells that fed only SE are removed.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set old_net [$enable getNet]
  $enable connect $scan_enable
  if {$old_net != "NULL"} {
    lappend ties $old_net
  }
  incr gates
}
set removed 0
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
}

puts "Scan: $swapped flops swapped to scan flops, SE of $gates clock gates on scan_en, $removed tie cells removed"
