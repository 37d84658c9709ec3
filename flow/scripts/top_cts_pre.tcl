# Frame store and engine clocks off the tree

# Check the engines' clock latency in their views
# Views of the placed engine give the delay of its unbuffered clock net,
# several ns, and the tree builder would delay every register by that much.
set view $::env(ENGINE_VIEWS)/btc_engine_slow.lib
set stream [open $view]
set text [read $stream]
close $stream
foreach side {min max} {
  set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $side]
  if {![regexp $pattern $text -> latency($side)]} {
    error "No $side clock tree path in $view"
  }
}
set period [get_property [get_clocks core_clk] period]
puts "Engine clock latency in $view: $latency(min) to $latency(max) ps"
if {$latency(min) <= 0 || $latency(max) >= $period} {
  error "Engine clock latency of $latency(min) to $latency(max) ps is no tree's: write the views after the engine's tree"
}
set ::btc_engine_latency [expr {($latency(min) + $latency(max)) / 2.0}]

# Find the frame store's clock pins
# Timing is updated first, since a pin counts as a clock only once the
# clocks have been propagated to it.
sta::worst_slack_cmd max
set ::btc_memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "fakeram*" [[$inst getMaster] getName]]} {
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
  error "No frame store clock pin found"
}

# Take the engines off too
# With them on the tree, the tree builder puts them and every clock gate on
# one early tree and delays all registers behind it by the engines' largest
# latency: about 950 ps, split at the root, which left 10,000 hold buffers
# short. The engines get a feed of their own after the tree.
set ::btc_engine_clocks {}
foreach engine $::env(ENGINES) {
  set iterm [[[ord::get_db_block] findInst $engine] findITerm clk]
  puts "Engine clock $engine/clk taken off [[$iterm getNet] getName]"
  lappend ::btc_engine_clocks $iterm
  $iterm disconnect
}

# Hold margin at the engine pins
# The engine's pin timing may still move by the allowance between its tree
# views and its final views, so the repair keeps 15 ps plus the allowance at
# every engine input and at each top register that captures an engine
# output. The extra margin is a hold uncertainty on their clock pins, set for
# the repair only, so it never reaches the written constraints. A pin's
# uncertainty replaces its clock's, which is therefore added in.
source $::env(BTC_ROOT)/flow/scripts/engine_pin_margin.tcl
