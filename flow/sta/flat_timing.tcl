# Setup and hold of the whole hierarchy in one mode and corner, read by scripts/check_flat_timing.py

file delete -force $::env(REPORT)
source flow/sta/session.tcl

# Worst paths, for the reader
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $::env(PATHS)
report_checks -path_delay min -group_path_count 20 -format end -digits 3 >> $::env(PATHS)
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 >> $::env(PATHS)
report_checks -path_delay min -fields {slew capacitance fanout} -digits 3 >> $::env(PATHS)

# Figures
# An empty side (no path at all) is written as none, which the check refuses.
proc slack_figure {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.4f $value]
}

set lines [list "level $level" "mode $mode" "corner $corner"]
lappend lines "spef_warnings $spef_warnings" "unannotated $unannotated"
lappend lines "setup_wns [slack_figure [worst_slack -max]]"
lappend lines "setup_tns [slack_figure [total_negative_slack -max]]"
lappend lines "hold_wns [slack_figure [worst_slack -min]]"
lappend lines "hold_tns [slack_figure [total_negative_slack -min]]"
lappend lines "end"
set out [open $::env(REPORT) w]
puts $out [join $lines \n]
close $out
