# rxb_top repair against global-route wires, before the antenna diodes

# Placement estimates run straight across the partitions, while the routes
# detour round them, so long nets that met their slew at placement missed it
# routed (run T8: 1.5 ns at the frame buffer's BIST address pins, limit
# 0.595 ns). The FFT's twiddle fanout missed setup by 0.33 ns at sign-off
# behind buffers that repair had sized for the shorter wires.
estimate_parasitics -global_routing

# The rows left in the vertical channel are 10 um wide, so a 12 um
# sg13g2_buf_16 that repair puts there can never be legalized (run T10).
set_dont_use sg13g2_buf_16
repair_design -slew_margin 20 -cap_margin 20

# Repeaters at region entries
# repair_design buffers along straight lines, so a net from a column to a
# partition's far edge kept one driver for the whole detour (run T12:
# place13356/A at 1.73 ns and place13354/A at 1.43 ns after this repair).
# Each net still over a limit gets a repeater where each other region of its
# loads begins.
source flow/rxb_top/regions.tcl
source flow/rxb_top/electrical.tcl
set regions [top_regions]
set dbu [$block getDbUnitsPerMicron]
set region_added {}
dict for {net_name ends} [electrical_nets] {
  lassign $ends driver loads
  lappend region_added {*}[region_repeaters $driver $loads sg13g2_buf_8 route_region_repeater]
}
puts "global-route region repeaters: [llength $region_added]"

# Our extraction reads about 0.17 ns more setup slack than sign-off's slow
# corner with its largest RC (run T8), so repair aims that much higher.
repair_timing -setup -setup_margin 0.2 -skip_gate_cloning
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0

# Legalization and routes of the moved cells
global_route -start_incremental
if {[catch {detailed_placement} error]} {
  write_db $build_dir/5_repair_failed.odb
  stop "detailed placement after global-route repair failed: $error"
}
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

utl::teeFileBegin $reports/global_route_repair.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
utl::teeFileEnd
