# Block timing view

# Slack from each input with the constraints' derate and without it
proc btc_input_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach side {max min} {
      set path [lindex [find_timing_paths -from $port -path_delay $side -group_path_count 1] 0]
      dict set slacks $name $side [expr {$path eq "" ? "" : [get_property $path slack]}]
    }
  }
  return $slacks
}

# Write the view of one corner
# write_timing_model leaves out the 5% derate of the constraints, which flat
# timing of the top takes inside the block (top-12), so the slack that the
# derate costs from each input is added to its setup and hold checks. The
# checks are single values, written with no input slew and at the top's
# slew limit; each takes the stricter of the two, and the view puts the
# limit on its input pins, so that the checks hold for any slew the top may
# drive.
proc btc_write_view {name corner dir sdc} {
  set derated [btc_input_slacks]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach memory {fakeram7_64x256 fakeregfile_64x64} {
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells -quiet */$memory]
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells -quiet */$memory]
  }
  set plain [btc_input_slacks]
  set margins [open $dir/${name}_${corner}_margins.tsv w]
  puts $margins "port\tsetup_ps\thold_ps"
  dict for {port slacks} $derated {
    set values {}
    foreach side {max min} {
      set with [dict get $slacks $side]
      set without [dict get $plain $port $side]
      lappend values [expr {$with eq "" || $without eq "" ? 0.0 : max(0.0, $without - $with)}]
    }
    puts $margins [join [concat $port $values] "\t"]
  }
  close $margins

  # Write the model with no input slew and at the limit
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${name}_$corner -cell_name $name $dir/${name}_${corner}_no_slew.lib
  set input_slew_limit 320
  set_input_transition $input_slew_limit [all_inputs -no_clocks]
  write_timing_model -library_name ${name}_$corner -cell_name $name $dir/${name}_$corner.lib
  exec python3 $::env(BTC_ROOT)/flow/scripts/view_margins.py $dir/${name}_$corner.lib \
    --other $dir/${name}_${corner}_no_slew.lib --margins $dir/${name}_${corner}_margins.tsv \
    --max-transition $input_slew_limit >@ stdout 2>@ stderr
  file delete $dir/${name}_${corner}_no_slew.lib
  puts "Wrote $dir/${name}_$corner.lib"
}
