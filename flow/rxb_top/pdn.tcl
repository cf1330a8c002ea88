# rxb_top power grid: TopMetal2 straps over everything, TopMetal1 trunks, partitions joined by vias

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
# TopMetal2 runs across the whole die. TopMetal1 trunks run north-south in
# tight VDD-VSS pairs wherever no partition is; their offset puts one pair in
# the middle of the vertical channel between the partitions, where it also
# feeds the rows of the clock hub. The supply pins are the taps added below.
# Every ampere comes from the north and south edges, so the trunks are 10 um
# and the straps 20 um wide to hold the static drop at the middle rows. That
# keeps the trunks to a quarter of TopMetal1 in the strips and every strap
# under the 35 um at which the kit asks for slits.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# The channels between the partitions, from their outlines
set west_column_east Inf
set east_column_west 0
set south_row_north Inf
set north_row_south 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rxb_demod"} continue
  set box [$inst getBBox]
  set west_column_east [expr {min($west_column_east, [$box xMax])}]
  set east_column_west [expr {max($east_column_west, [$box xMin])}]
  set south_row_north [expr {min($south_row_north, [$box yMax])}]
  set north_row_south [expr {max($north_row_south, [$box yMin])}]
}
set channel_middle [expr {double($west_column_east + $east_column_west) / 2 / $dbu}]
set trunk_pitch 75.6
set trunk_width 10.0
set trunk_spacing 2.0
set trunk_offset [expr {fmod($channel_middle - ($trunk_width + $trunk_spacing) / 2 - double([$core xMin]) / $dbu, $trunk_pitch)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $trunk_width -spacing $trunk_spacing -pitch $trunk_pitch -offset $trunk_offset -starts_with POWER
# The straps' offset centres the gap between two of them on the channel
# between the partition rows, so that each net's strap reaches into it. With
# no strap of one net there, pdngen repaired the channel with a 2.5 um strap
# 4.09 um from the next 20 um one, where the kit wants 5.0 um beside lines
# wider than 5 um (TM2.bR, run T10).
set strap_width 20.0
set strap_pitch 75.6
set row_channel_middle [expr {double($south_row_north + $north_row_south) / 2 / $dbu}]
set strap_offset [expr {round(100 * fmod($row_channel_middle - $strap_pitch / 4 - double([$core yMin]) / $dbu, $strap_pitch / 2)) / 100.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Their TopMetal1 straps are their supply pins; TopMetal2 joins them by vias alone.
define_pdn_grid -name partitions -macro -cells rxb_demod -grid_over_pg_pins -halo {1 1 1 1} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMs
# Their supply pins run upright on Metal4 in R0 and MX: Metal5 straps cross
# them and rise to the TopMetal1 trunks. Turned R90, the pins run east-west,
# so TopMetal1 straps cross them instead.
set sram_masters {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
set sram_masters [lsort -unique $sram_masters]
define_pdn_grid -name srams -macro -cells $sram_masters -orient {R0 MX MY R180} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid srams -layer Metal5 -width 2.2 -pitch 15.0 -offset 5.0 -starts_with POWER
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
define_pdn_grid -name turned_srams -macro -cells $sram_masters -orient {R90 MXR90 MYR90 R270} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid turned_srams -layer TopMetal1 -width 4.0 -pitch 20.0 -offset 5.0 -starts_with POWER
add_pdn_connect -grid turned_srams -layers {Metal4 TopMetal1}
add_pdn_connect -grid turned_srams -layers {TopMetal1 TopMetal2}

# Partition keep-outs
# pdngen only avoids a partition's own TopMetal1 obstruction, which stops
# 11.5 um inside its edge, so a trunk on the edge of a column would run over
# the partition. A TopMetal1 obstruction over each partition, held during
# pdngen alone, cuts the trunks back to the partition's outline.
set trunk_layer [[ord::get_db_tech] findLayer TopMetal1]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rxb_demod"} continue
  set box [$inst getBBox]
  lappend keepouts [odb::dbObstruction_create $block $trunk_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

pdngen -dont_add_pins

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# Supply taps
# Three VDD and three VSS taps on each of the north and south edges, where the
# chip's ring feeds the grid. Each tap is a TopMetal2 stub from the die edge
# to its net's strap nearest that edge. The other net's strap lies between
# the edge and the inner net's taps, so it is cut round their stubs: a pin on
# the inner strap itself could not be reached from the ring, since TopMetal2
# is the kit's top metal (run T12 had six such taps). The gap leaves 6 um
# beside the stub, over the 5 um that the kit asks beside lines wider than
# 5 um (TM2.bR), and the outer strap's vias inside it go with it.
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set tap_width [expr {round(10.0 * $dbu)}]
set tap_clearance [expr {round(6.0 * $dbu)}]

# Horizontal TopMetal2 straps of a net, lowest first
proc edge_straps {net_name} {
  global block top_layer
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $top_layer && [$sbox getDX] > [$sbox getDY]} {
        lappend straps [list [$sbox yMin] [$sbox yMax] $sbox]
      }
    }
  }
  return [lsort -integer -index 0 $straps]
}

# Cuts a gap from x_low to x_high into the piece of a strap that spans it,
# with the strap's own vias under the gap
proc cut_strap {net_name y_low x_low x_high} {
  foreach strap [edge_straps $net_name] {
    set sbox [lindex $strap 2]
    if {[$sbox yMin] != $y_low || [$sbox xMin] >= $x_low || [$sbox xMax] <= $x_high} continue
    set swire [$sbox getSWire]
    set layer [$sbox getTechLayer]
    lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x0 y0 x1 y1
    foreach net_wire [[$swire getNet] getSWires] {
      foreach via [$net_wire getWires] {
        if {![$via isVia] || [$via xMax] <= $x_low || [$via xMin] >= $x_high || [$via yMax] <= $y0 || [$via yMin] >= $y1} continue
        set definition [$via getTechVia]
        if {$definition eq "NULL"} {
          set definition [$via getBlockVia]
        }
        if {[$definition getTopLayer] eq $layer} {
          odb::dbSBox_destroy $via
        }
      }
    }
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $layer $x0 $y0 $x_low $y1 STRIPE
    odb::dbSBox_create $swire $layer $x_high $y0 $x1 $y1 STRIPE
    return
  }
  stop "no $net_name strap at [expr {$y_low / 1000.0}] um spans the gap for a tap"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
}

set tap_offsets {VDD 0.0 VSS 40.0}
foreach edge {south north} {
  set nearest {}
  foreach net_name {VDD VSS} {
    dict set nearest $net_name [lindex [edge_straps $net_name] [expr {$edge eq "south" ? 0 : "end"}]]
  }
  if {$edge eq "south"} {
    set outer_net [expr {[lindex [dict get $nearest VDD] 0] < [lindex [dict get $nearest VSS] 0] ? "VDD" : "VSS"}]
  } else {
    set outer_net [expr {[lindex [dict get $nearest VDD] 0] > [lindex [dict get $nearest VSS] 0] ? "VDD" : "VSS"}]
  }
  set outer_low [lindex [dict get $nearest $outer_net] 0]
  foreach net_name {VDD VSS} {
    lassign [dict get $nearest $net_name] y_low y_high
    if {$edge eq "south"} {
      set stub_low [$die yMin]
      set stub_high $y_high
    } else {
      set stub_low $y_low
      set stub_high [$die yMax]
    }
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach fraction {0.1667 0.5 0.8333} {
      # On the 10 nm grid: a tap off the kit's 5 nm grid fails its deck (run T10).
      set x [expr {10 * round(([$die xMin] + $fraction * [$die dx] + [dict get $tap_offsets $net_name] * $dbu) / 10.0)}]
      set x_low [expr {$x - $tap_width / 2}]
      set x_high [expr {$x + $tap_width / 2}]
      if {$net_name ne $outer_net} {
        cut_strap $outer_net $outer_low [expr {$x_low - $tap_clearance}] [expr {$x_high + $tap_clearance}]
      }
      odb::dbSBox_create $swire $top_layer $x_low $stub_low $x_high $stub_high STRIPE
      set pin [odb::dbBPin_create [$block findBTerm $net_name]]
      odb::dbBox_create $pin $top_layer $x_low $stub_low $x_high $stub_high
      $pin setPlacementStatus FIRM
    }
  }
}

check_supplies $block
write_db $build_dir/3_pdn.odb
