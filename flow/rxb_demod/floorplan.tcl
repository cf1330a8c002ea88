# rxb_demod floorplan: square core at 56% starting utilization, SRAM in the north-east corner

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

read_verilog $build_dir/results/1_2_yosys.v
link_design rxb_demod
set block [ord::get_db_block]

# Netlist clean-up
# Ties are split before the ABC buffers go, since one tie may feed several of them.
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
remove_buffers
puts "cells after removing synthesis buffers: [llength [$block getInsts]]"

# Scan flops
set flops_before 0
foreach inst [$block getInsts] {
  incr flops_before [regexp {^sg13g2_df} [[$inst getMaster] getName]]
}
set swapped [swap_to_scan $block [[$block findBTerm scan_en] getNet]]
dict for {master count} $swapped {
  puts "scan swap: $count $master"
}
puts "sequential cells: $flops_before, swapped to scan: [tcl::mathop::+ 0 {*}[dict values $swapped]]"

read_constraints $sdc_files

# Outline from the scan netlist
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.56
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
puts [format "cell area %.0f um2, SRAM %.0f um2, core at 56%%: %.2f um square" $cell_area $macro_area $side]

# The core was fixed at RTL freeze, from the scan netlist of that RTL at 56%
# (run R3). Later netlists keep it, and their starting utilization is
# reported and held to 55 to 57% by the floorplan check.
set core_height 1028.16
set core_width 1028.16
puts [format "core %.2f x %.2f um, starting utilization %.2f%%" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# The margin holds the edge pins and nothing else: the supply pins are the
# TopMetal1 straps over the core.
set margin_x [expr {24 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks and layers
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer

# SRAM
# Flush in the north-east corner in R0, so that its pins on the bottom edge
# face the logic. Rows are cut around it with room for its pin escapes below.
set core [$block getCoreArea]
set sram [lindex [get_cells -hier -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist" *] 0]
set sram_inst [$block findInst [get_full_name $sram]]
set sram_master [$sram_inst getMaster]
$sram_inst setOrient R0
$sram_inst setLocation [expr {[$core xMax] - [$sram_master getWidth]}] [expr {[$core yMax] - [$sram_master getHeight]}]
$sram_inst setPlacementStatus FIRM
set halo_x 10.0
set halo_y 20.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
check_macros $block

# Pins
# Signal pins on the north edge, west of the SRAM, in data-flow order: samples
# at the west end, then registers, reset and test, and the frame upload nearest
# the SRAM. The clock pin is at the middle of the south edge.
set pin_layer Metal4
set pin_pitch 2.88
set pin_groups {
  {smp_valid smp_restart smp_chan[*] smp_i[*] smp_q[*]}
  {reg_valid reg_write reg_addr[*] reg_wdata[*] reg_rdata[*]}
  {rst_n}
  {test_mode scan_en scan_in[*] scan_out[*] mbist_en mbist_done mbist_fail}
  {frm_ready frm_valid frm_last frm_data[*]}
}
set track 0.48
set pin_x [expr {$margin_x + 20.0}]
foreach group $pin_groups {
  foreach pattern $group {
    foreach port [lsort -dictionary [full_names [get_ports $pattern]]] {
      set x [expr {round($pin_x / $track) * $track}]
      place_pin -pin_name $port -layer $pin_layer -location [list $x $die_height] -pin_size {0.3 1.0}
      set pin_x [expr {$pin_x + $pin_pitch}]
    }
  }
  set pin_x [expr {$pin_x + 4 * $pin_pitch}]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getName] ne "clk"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  stop "ports outside every pin group: $unplaced"
}
set sram_west [expr {double([[$sram_inst getBBox] xMin]) / $dbu - $halo_x}]
if {$pin_x > $sram_west} {
  stop [format "north pins reach x = %.1f um, over the SRAM at %.1f um" $pin_x $sram_west]
}
set clock_x [expr {round($die_width / 2 / $track) * $track}]
place_pin -pin_name clk -layer $pin_layer -location [list $clock_x 0] -pin_size {0.3 1.0}

# Hand-off to the power grid
set starting [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "starting utilization %.2f%%" [expr {100 * $starting}]]
set report [open $build_dir/reports/floorplan.json w]
puts $report [format {{"level": "%s", "cell_area_um2": %.1f, "macro_area_um2": %.1f, "core_width_um": %.3f, "core_height_um": %.3f, "starting_utilization": %.5f, "flops": %d, "scan_flops": %d, "halo_um": [%.2f, %.2f]}} \
  $level $cell_area $macro_area $core_width $core_height $starting $flops_before \
  [tcl::mathop::+ 0 {*}[dict values $swapped]] $halo_x $halo_y]
close $report
write_db $build_dir/2_floorplan.odb
