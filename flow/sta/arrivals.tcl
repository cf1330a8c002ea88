# Mean arrival of each functional clock at the top's own registers and at the
# partitions' registers, flat in one mode and corner; the integration notes
# quote it. A clock that reaches no register on either side stops the session.

file delete -force $::env(REPORT)
source flow/sta/session.tcl

set lines [list "level $level" "mode $mode" "corner $corner"]
foreach clock {clk axil_clk adc_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set sums [dict create top 0.0 partitions 0.0]
  set counts [dict create top 0 partitions 0]
  dict for {pin corners} $pins {
    set side [expr {[regexp {^u_demod[0-3]/} [sta::get_full_name $pin]] ? "partitions" : "top"}]
    dict for {each_corner time} $corners {
      dict set sums $side [expr {[dict get $sums $side] + $time}]
      dict incr counts $side
    }
  }
  set fields [list $clock]
  foreach side {top partitions} {
    set count [dict get $counts $side]
    if {$count == 0} {
      if {$side eq "top" || $clock eq "clk"} {
        stop "$clock reaches no register at the $side"
      }
      lappend fields $side - 0
      continue
    }
    set mean [sta::time_sta_ui [expr {[dict get $sums $side] / $count}]]
    lappend fields $side [format %.3f $mean] $count
  }
  lappend lines [join $fields " "]
}
lappend lines "end"
set out [open $::env(REPORT) w]
puts $out [join $lines \n]
close $out
