# rxb_demod power grid: Metal1 rails, Metal5 straps across the SRAM, TopMetal1 straps as supply pins

set reading_db 1
source flow/common/setup.tcl
source flow/common/checks.tcl
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps run the full height and are the partition's supply pins,
# which the top joins from TopMetal2 by vias alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM's supply pins run upright on Metal4, which the core grid never
# reaches: Metal5 straps cross them and rise to TopMetal1.
set sram_masters {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
set sram_masters [lsort -unique $sram_masters]
define_pdn_grid -name sram -macro -cells $sram_masters -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.0 -offset 5.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_supplies $block
write_db $build_dir/3_pdn.odb
