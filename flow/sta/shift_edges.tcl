# Shift-edge arrival of each scan group at its flops, read by scripts/check_shift_edges.py

file delete -force $::env(REPORT)
source flow/sta/session.tcl
if {$mode ne "shift"} {
  stop "shift edges are measured in mode shift, not $mode"
}
set periods [lsort -unique [lmap clock [all_clocks] {get_property $clock period}]]
if {[llength $periods] != 1} {
  stop "the shift clocks differ in period ($periods)"
}

proc region_of {pin partitions} {
  set head [lindex [split [get_full_name $pin] /] 0]
  if {$head in $partitions} {
    return $head
  }
  return own
}

set lines [list "level $level" "corner $corner" [format "period %.4f" $periods]]
lappend lines "spef_warnings $spef_warnings" "unannotated $unannotated"

# Groups
# Each flop counts with the clock that reaches it. Arrivals are those of the
# active (rising) edge at the clock pin, early and late with the derates of the
# mode, less the clock's own rising edge. The SRAMs are no shift elements.
proc shift_flops {args} {
  set found {}
  foreach pin [all_registers {*}$args -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      lappend found $pin
    }
  }
  return $found
}

set grouped [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge [sta::time_sta_ui [$clock time rise]]
  set early Inf
  set late -Inf
  set early_pin ""
  set late_pin ""
  set regions [dict create]
  set pins [shift_flops -clock $clock]
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    dict incr grouped $pin_name
    dict incr regions [region_of $pin $partitions]
    set pin_early [expr {[get_property $pin arrival_min_rise] - $edge}]
    set pin_late [expr {[get_property $pin arrival_max_rise] - $edge}]
    if {$pin_early < $early} {
      set early $pin_early
      set early_pin $pin_name
    }
    if {$pin_late > $late} {
      set late $pin_late
      set late_pin $pin_name
    }
  }
  if {![llength $pins]} {
    lappend lines [format "group %s edge %.4f flops 0" $name $edge]
    continue
  }
  lappend lines [format "group %s edge %.4f flops %d early %.4f late %.4f" $name $edge [llength $pins] $early $late]
  dict for {region count} $regions {
    lappend lines "region $name $region $count"
  }
  lappend lines "extreme $name early $early_pin" "extreme $name late $late_pin"
}

# Flops reached by no scan clock, or by more than one
set unclocked 0
set shared 0
foreach pin [shift_flops] {
  set name [get_full_name $pin]
  if {![dict exists $grouped $name]} {
    incr unclocked
  } elseif {[dict get $grouped $name] > 1} {
    incr shared
  }
}
lappend lines "unclocked $unclocked" "shared $shared" "end"

set out [open $::env(REPORT) w]
puts $out [join $lines \n]
close $out
