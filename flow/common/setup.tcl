# Libraries, corners and parasitics for every stage of one level

set level $::env(LEVEL)
set build_dir build/flow/$level
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Macros by level
set srams [dict get {
  rxb_demod {RM_IHPSG13_1P_256x32_c2_bm_bist}
  rxb_top {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
} $level]
set blocks [dict get {rxb_demod {} rxb_top {rxb_demod}} $level]
set block_views build/flow/rxb_demod/views

# Physical views
# A stage that starts from a database already holds them.
if {![info exists reading_db] || !$reading_db} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  foreach name $blocks {
    read_lef $block_views/$name.lef
  }
}

# Corners
# The SRAMs' fast view is characterized at -55 C against the cells' -40 C.
if {![info exists corners]} {
  set corners {slow fast}
}
set stdcell_lib [dict create \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set sram_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $stdcell_lib $corner]
  foreach sram $srams {
    read_liberty -corner $corner $sram_dir/lib/${sram}_[dict get $sram_suffix $corner].lib
  }
  foreach name $blocks {
    read_liberty -corner $corner $block_views/${name}_$corner.lib
  }
}

# Constraints of the main mode
set sdc_files [dict get {
  rxb_demod {
    constraints/rxb_demod/func.sdc
    constraints/rxb_demod/interfaces.sdc
  }
  rxb_top {
    constraints/rxb_top/clocks.sdc
    constraints/rxb_top/func.sdc
    constraints/rxb_top/electrical.sdc
    constraints/rxb_top/resets.sdc
    constraints/rxb_top/crossings.sdc
    constraints/rxb_top/interfaces.sdc
  }
} $level]

# Other modes, each repaired in turn after the main one
# The top's modes bring clocks of their own, which load_mode does not remove,
# so the top repairs its main mode only.
set mode_sdc_files [dict get {
  rxb_demod {
    shift {constraints/rxb_demod/shift.sdc constraints/rxb_demod/interfaces.sdc}
    capture {constraints/rxb_demod/capture.sdc constraints/rxb_demod/interfaces.sdc}
    bist {constraints/rxb_demod/bist.sdc constraints/rxb_demod/interfaces.sdc}
  }
  rxb_top {}
} $level]

# Ports that get a buffer before the clock tree
# The top's scan clocks are free inputs in its main mode, and a port buffer
# would put a plain cell in front of the clock hub.
set buffer_all_ports [dict get {rxb_demod 1 rxb_top 0} $level]

# Inputs without an input delay: asynchronous ones under set_max_delay, and
# the clocks of other modes
set free_inputs [dict get {
  rxb_demod {}
  rxb_top {rst_n adc_rst_n axil_rst_n scan_clk_*}
} $level]

# Routing layers by level
set top_routing_layer [dict get {rxb_demod Metal5 rxb_top TopMetal1} $level]
