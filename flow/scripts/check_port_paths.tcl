# Port path check

# Read the database and the tree stage's list
# Relative paths are taken from the results folder.
set folder [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : [pwd]}]
set database [file join $folder $::env(PORT_PATHS_DATABASE)]
set reference [file join $folder $::env(PORT_PATHS_REFERENCE)]
set current [file join $folder $::env(PORT_PATHS_OUTPUT)]
puts "Port paths: $database against $reference"
read_db $database
set block [ord::get_db_block]
source $::env(BTC_ROOT)/flow/scripts/clock_tree_tune.tcl

# List the same objects in this database
# An object that is gone gets a row that can match nothing in the list.
set in [open $reference]
gets $in header
set rows {}
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] kind name
  if {$kind eq "cell"} {
    set object [$block findInst $name]
  } elseif {$kind eq "net"} {
    set object [$block findNet $name]
  } else {
    error "Port paths: unknown kind '$kind' in $reference"
  }
  if {$object == "NULL"} {
    lappend rows [join [list $kind $name missing - - - - - -] "\t"]
  } else {
    lappend rows [btc_port_path_row $kind $object]
  }
}
close $in
set out [open $current w]
puts $out $header
puts $out [join $rows "\n"]
close $out
puts "Wrote [llength $rows] rows to $current"

# Compare the two lists
exec python3 $::env(BTC_ROOT)/scripts/check_port_paths.py $reference $current >@ stdout 2>@ stderr
