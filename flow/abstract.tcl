# Views of a level from its routed database: abstract LEF and one timing model per session

# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold misses at the top.
set corner $::env(CORNER)
set corners [list $corner]
set reading_db 1
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/spef.tcl
read_db $build_dir/6_final.odb

# The model must not count the clock port's driving cell into every arc: the
# partition's constraints then leave its clock port undriven. The top's drive
# every input, its clock ports included.
set timing_model_view 1
# The SPEF is read again after the constraints, because OpenSTA times a load
# set after the parasitics wrongly until they are read once more. Its
# capacitance is scaled to the corner, as sign-off reads it.
set ::clock_tree_built 1
set spef [corner_spef $corner $build_dir/6_final.spef]
read_spef $spef
read_constraints $sdc_files
read_spef $spef

# The top balances its tree against the latency that the model carries.
set views $build_dir/views
set model $views/${level}_$corner.lib
write_timing_model -scene $corner -library_name ${level}_$corner $model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# Derates in the inputs' constraints
# write_timing_model leaves the OCV derates out of the setup and hold
# constraints that it writes for an input, though those fold in the
# partition's clock latency and input logic: smp_valid's hold constraint at
# fast was 0.382 ns with the derates and without, while the partition's own
# hold slack through it moved by 0.091 ns (R6). Flat timing then found hold
# misses of up to 0.020 ns at the partitions' input registers that the top's
# repair had not seen (T10). Each input's constraints are raised here by what
# the derates take from its own worst slack.
proc input_slacks {} {
  set slacks [dict create]
  foreach port [get_ports -quiet [all_inputs -no_clocks]] {
    set name [get_full_name $port]
    foreach delay {min max} {
      set paths [find_timing_paths -through $port -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} continue
      dict set slacks $name $delay [get_property [lindex $paths 0] slack]
    }
  }
  return $slacks
}
set derated [input_slacks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain [input_slacks]

set in [open $model r]
set text [read $in]
close $in
set raised 0
set unchecked 0
set worst_raise 0.0
dict for {name slacks} $derated {
  foreach {delay check} {min hold_rising max setup_rising} {
    if {![dict exists $slacks $delay] || ![dict exists $plain $name $delay]} continue
    set derated_slack [dict get $slacks $delay]
    set plain_slack [dict get $plain $name $delay]
    if {![string is double -strict $derated_slack] || ![string is double -strict $plain_slack]} continue
    set raise [expr {max(0.0, $plain_slack - $derated_slack)}]
    # The input's check, in its own pin group of the model
    set pin_start [string first "pin(\"$name\")" $text]
    if {$pin_start < 0} {
      stop "the timing model has no pin $name"
    }
    set check_at [string first "timing_type : $check;" $text $pin_start]
    set next_pin [string first "pin(" $text [expr {$pin_start + 4}]]
    if {$check_at < 0 || ($next_pin >= 0 && $check_at > $next_pin)} {
      # An input whose worst path ends at an output has a delay arc, which
      # the derates of the level above reach.
      incr unchecked
      continue
    }
    foreach edge {rise_constraint fall_constraint} {
      set edge_at [string first "$edge\(scalar\)" $text $check_at]
      set group_end [string first "timing()" $text $check_at]
      if {$edge_at < 0 || ($group_end >= 0 && $edge_at > $group_end) || ($next_pin >= 0 && $edge_at > $next_pin)} continue
      if {![regexp -start $edge_at -indices {values\("([-0-9.eE+]+)"\)} $text -> value_at]} {
        stop "the $check $edge of $name is not a scalar value"
      }
      lassign $value_at from to
      set value [string range $text $from $to]
      set text [string replace $text $from $to [format %.5f [expr {$value + $raise}]]]
    }
    incr raised
    set worst_raise [expr {max($worst_raise, $raise)}]
  }
}
set out [open $model w]
puts -nonewline $out $text
close $out
puts [format "derates: %d input constraints raised, by up to %.3f ns; %d input paths without a constraint" $raised $worst_raise $unchecked]
if {$raised == 0} {
  stop "no input constraint of the timing model was found to raise"
}
