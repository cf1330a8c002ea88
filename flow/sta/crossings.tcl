# Worst setup and hold slack of the synchronous crossings between axil_clk and
# clk, both ways, flat across the partitions in one mode and corner; the
# integration notes quote it. A side with no path stops the session.

file delete -force $::env(REPORT)
source flow/sta/session.tcl

set lines [list "level $level" "mode $mode" "corner $corner"]
lappend lines "spef_warnings $spef_warnings" "unannotated $unannotated"
foreach {from to} {axil_clk clk clk axil_clk} {
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      stop "no $side path from $from to $to"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    lappend lines "${from}_to_${to}_${side} [format %.4f $slack] $endpoint"
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -fields {slew capacitance} -digits 3 >> $::env(PATHS)
  }
}
lappend lines "end"
set out [open $::env(REPORT) w]
puts $out [join $lines \n]
close $out
