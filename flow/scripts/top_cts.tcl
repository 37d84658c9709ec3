# Top clock tree completion

source $::env(BTC_ROOT)/flow/scripts/clock_tree_tune.tcl

# Feed the engines and the frame store straight from the clock port
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] macro_clock_root]
$feed setLocation [$port_box xMin] [expr {[$port_box yMax] + round(2 * $dbu)}]
$feed setPlacementStatus PLACED
[$feed findITerm A] connect $port_net
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
[$feed findITerm Y] connect $macro_net
foreach iterm $::btc_engine_clocks {
  $iterm connect $macro_net
}
foreach {iterm net_name} $::btc_memory_clocks {
  $iterm connect $macro_net
}
global_connect
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(BTC_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the long clock wires
# After routing, clock pins of the decision links had up to 187 ps of slew
# at the typical corner against 60 ps (top-08). Wires over 80 um get
# buffers here, where the default length for the Liberty slew limit is
# 151 um.
repair_clock_nets -max_wire_length 80
detailed_placement
estimate_parasitics -placement

# Shorten the tree builder's delay chains
# Its chains behind the bit port's clock gate clocked the port registers
# 60 ps after the mean, against 45.45 ps allowed.
btc_balance_delay_chains
detailed_placement
estimate_parasitics -placement

# Delay the top's tree behind the engines' latency
# The top's registers must clock with the engines' registers, whose mean
# is taken as the middle of the views' smallest and largest latency. The
# delay sits at the root, where every register of the top shares it.
set latest 0.0
foreach engine $::env(ENGINES) {
  set latest [expr {max($latest, [get_property [get_pins $engine/clk] arrival_max_rise])}]
}
set mean [mean_clock_arrival core_clk slow]
set shift [expr {$latest + $::btc_engine_latency - $mean}]
puts [format "Top register mean %.1f ps, latest engine clock pin %.1f ps, engine latency %.1f ps: root delay %.1f ps" \
  $mean $latest $::btc_engine_latency $shift]
set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] != $feed} {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set root [lindex $loads 0]
set start [get_property [get_pins $root] arrival_max_rise]
set location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMax] / double($dbu) + 4.0}]]
set count [btc_delay_pins $loads [expr {$start + $shift}] BUFx2_ASAP7_75t_L $location clock_root_delay]
detailed_placement
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]
puts [format "Root delay: %d buffers, %.1f ps, top register mean now %.1f ps" \
  $count [expr {[get_property [get_pins $root] arrival_max_rise] - $start}] $mean]

# Line each engine up with the top's registers
set target [expr {$mean - $::btc_engine_latency}]
foreach engine $::env(ENGINES) {
  set start [get_property [get_pins $engine/clk] arrival_max_rise]
  lassign [lrange [[[$block findInst $engine] findITerm clk] getAvgXY] 1 2] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 3.0}]]
  set count [btc_delay_pins $engine/clk $target BUFx4_ASAP7_75t_L $location ${engine}_clock_delay]
  puts [format "Engine clock %s/clk: %.1f ps, %d delay buffers, now %.1f ps against %.1f ps" \
    $engine $start $count [get_property [get_pins $engine/clk] arrival_max_rise] $target]
}

# Clock the frame store ahead of the top's registers
# Each memory input needs 50 ps of hold, and its write registers sit behind
# clock gates that run early at the fast corner. The reads had over 200 ps
# of setup slack to give.
set target [expr {$mean - $::env(FRAME_STORE_CLOCK_ADVANCE)}]
foreach {iterm net_name} $::btc_memory_clocks {
  set memory [[$iterm getInst] getName]
  set start [get_property [get_pins $memory/clk] arrival_max_rise]
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set count [btc_delay_pins $memory/clk $target BUFx4_ASAP7_75t_L $location frame_store_clock_delay]
  puts [format "Memory clock %s/clk: %.1f ps, %d delay buffers, now %.1f ps against %.1f ps" \
    $memory $start $count [get_property [get_pins $memory/clk] arrival_max_rise] $target]
}

# Drive each macro clock pin from a strong buffer
# Through the chains' last BUFx4 the engines' clock pins saw 74 ps of
# slew at the slow corner.
foreach pin [concat [lmap engine $::env(ENGINES) {string cat $engine /clk}] \
    [lmap {iterm net_name} $::btc_memory_clocks {string cat [[$iterm getInst] getName] /clk}]] {
  set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
  [$driver getInst] swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
}
detailed_placement

# Read the constraints again for the new mean
read_sdc $::env(BTC_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bring the port registers to the mean
# Port registers must clock within 45.45 ps of the mean, and 5 of 76 on the
# bit and sample ports were up to 51.6 ps out (top-08). Fixed beside their
# pins at the die edge, they are far from the last level of the builder's
# tree, and the long leaf wires clock them late. Late clusters get a feed of
# their own from higher up the tree instead, never from the root delay
# chain, where the feed's load would delay every register of the top.
source $::env(BTC_ROOT)/flow/scripts/top_port_clock.tcl
btc_balance_port_registers core_clk slow 25.0 BUFx2_ASAP7_75t_L
btc_feed_port_registers core_clk slow 25.0 60 BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement

# Size the clock drivers for the slew limit
# Left to the ECO, one leaf of 11 pins read 62.8 ps at the typical corner
# against 60 ps (top-12), where this estimate gave 52.5 ps at the slow
# corner. The limit here is 40 ps at the slow corner, as in the engine's
# tree, whose routed leaves read up to 1.7 times their estimate.
btc_repair_clock_slew 40
detailed_placement
estimate_parasitics -placement
btc_balance_port_registers core_clk slow 25.0 BUFx2_ASAP7_75t_L
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Order the scan chains by clock leaf
# Flops on one leaf share their clock, so their shift paths need no hold
# buffers against the skew between leaves.
source $::env(BTC_ROOT)/flow/scripts/scan_reorder.tcl
btc_reorder_scan_chains

# Start and end the chains near the mean
# Sign-off counts the first and last flop of each chain among the port
# registers. The reorder picks the last one anew, after the port registers
# were balanced, and in topdev-01 ended the chains on flops 188.4 and 90.4 ps
# after the mean at SS. The first flop of chain 16 stood at the bit port,
# 719 um from scan_in.
set ::btc_scan_ends 1
btc_end_scan_chains core_clk slow 25.0 100
btc_balance_port_registers core_clk slow 25.0 BUFx2_ASAP7_75t_L
btc_feed_port_registers core_clk slow 25.0 60 BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  lassign [btc_port_skew core_clk $corner] worst register count mean
  puts [format "Port skew %s: %.1f ps at %s, %d port registers, mean %.1f ps" $corner $worst $register $count $mean]
}

# Repair setup and hold
# The repair keeps the engine pin margin set up in top_cts_pre.tcl.
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree
estimate_parasitics -placement
btc_report_clock_slew 10
report_clock_latency -include_internal_latency -clock core_clk
report_worst_slack -max
report_worst_slack -min
report_tns
