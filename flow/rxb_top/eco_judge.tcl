# rxb_top: slack of a routed ECO database in every mode, on its own extraction
# as sign-off scales it by corner (flow/common/spef.tcl)

set reading_db 1
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/spef.tcl
source flow/$level/modes.tcl
set eco_input $::env(ECO_INPUT)
read_db $build_dir/$eco_input.odb
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[string first "\\_" [$object getName]] >= 0} {
    $object rename [string map [list "\\_" _] [$object getName]]
  }
}
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set spef $build_dir/objects/$eco_input.spef
if {![file exists $spef]} {
  stop "no extraction of $eco_input"
}
# One mode a session: a test mode's port delays cannot replace func's.
set mode $::env(MODE)
if {$mode eq "func"} {
  read_constraints $sdc_files
} else {
  read_constraints [dict get $test_mode_sdc_files $mode]
}
set_propagated_clock [all_clocks]
# The parasitics are read after the constraints: OpenSTA times a load set
# after them wrongly until they are read once more.
foreach corner $corners {
  read_corner_spef $corner $spef
}
utl::teeFileBegin $build_dir/reports/${eco_input}_judged_$mode.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
