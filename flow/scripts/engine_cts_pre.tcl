# Memory clocks off the tree

# Find the memories' clock pins
# Timing is updated first, since a pin counts as a clock only once the
# clocks have been propagated to it.
sta::worst_slack_cmd max
set ::btc_memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$iterm isInputSignal] == 0} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin == "NULL" || ![sta::is_clock $pin]} {
      continue
    }
    lappend ::btc_memory_clocks $iterm [$net getName]
  }
}

# Disconnect them
foreach {iterm net_name} $::btc_memory_clocks {
  puts "Memory clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] taken off $net_name"
  $iterm disconnect
}
if {[llength $::btc_memory_clocks] == 0} {
  error "No memory clock pin found"
}
