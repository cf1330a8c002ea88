# Placement of either level: global placement, design repair, legalization and reports

set reading_db 1
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/facts.tcl
read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]
read_constraints $sdc_files
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer

# Cells that keep their size
# Clock gates and clock muxes are kit cells that the RTL names on purpose.
set_dont_touch [get_cells -hier -filter "ref_name == sg13g2_slgcp_1" *]
set hub_muxes [get_cells -quiet -hier -filter "ref_name == sg13g2_mux2_2" */u_mux]
if {[llength $hub_muxes]} {
  set_dont_touch $hub_muxes
}

# Global placement
# Density sits a little above the starting utilization so that repair has room.
set density [expr {$::env(PLACE_DENSITY)}]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Repair
repair_design
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Setup repair at the slow corner
# Without it the multipliers' cells stay spread over long wires, and placed timing
# would hide what the clock tree stage has to work from.
repair_timing -setup -setup_margin 0.05

# Legalization
# A failed legalization keeps its database for a look.
if {[catch {detailed_placement -report_file_name $build_dir/reports/legalize.json} error]} {
  write_db $build_dir/3_place_failed.odb
  stop "detailed placement failed: $error"
}
optimize_mirroring
if {[catch {check_placement -verbose} error]} {
  stop "check_placement failed: $error"
}
check_macros $block
global_connect
check_supplies $block
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} error]} {
    stop "the $net grid does not reach every cell: $error"
  }
}
write_db $build_dir/3_place.odb
write_facts $block $build_dir/reports/place.json {}

# Reports with ideal clocks; setup binds at the slow corner
estimate_parasitics -placement
set reports $build_dir/reports
report_design_area
check_constrained $free_inputs
utl::teeFileBegin $reports/place_timing.rpt
puts "clocks ideal, OCV derates 0.95/1.05, setup uncertainty 0.25 ns"
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3
utl::teeFileEnd
