# Scan chains of either level, stitched by location on the placed database

set reading_db 1
source flow/common/setup.tcl
source flow/common/checks.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_first_stage {inst} {
  return [regexp {(^|/)stage1\$} [$inst getName]]
}

# Orders one half band from one end to the other in strips of strip_height,
# turning at the end of each strip.
proc snake {items from_north strip_height} {
  set strips [dict create]
  foreach item $items {
    dict lappend strips [expr {[lindex $item 1] / $strip_height}] $item
  }
  set keys [lsort -integer [dict keys $strips]]
  if {$from_north} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set strip [lsort -integer -index 0 [dict get $strips $key]]
    if {!$east} {
      set strip [lreverse $strip]
    }
    lappend order {*}$strip
    set east [expr {!$east}]
  }
  return $order
}

# Frees a port or pin net that a tie cell holds at a constant.
proc free_tied_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      stop "[$net getName] is driven by [$inst getName], not by a tie cell"
    }
    odb::dbInst_destroy $inst
  }
  return $net
}

# Puts a cell and its tie cell side by side in the core row nearest a pin.
# Legalization later moves them to free sites.
proc place_beside {inst tie box} {
  global block
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set width [expr {[[$inst getMaster] getWidth] + [[$tie getMaster] getWidth]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation $x $y
  $tie setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  foreach cell [list $inst $tie] {
    $cell setPlacementStatus PLACED
  }
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set unscanned {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(df|dl)} [[$inst getMaster] getName]]} {
    lappend unscanned [$inst getName]
  }
}
if {[llength $unscanned]} {
  stop "[llength $unscanned] sequential cells have no scan twin, first [lrange $unscanned 0 4]"
}

# Synchronizer pairs
# A first stage may be metastable after capture, so it always shifts into its
# own second stage and never into a lockup latch or another group.
set second_of [dict create]
set first_stages 0
foreach inst $flops {
  if {![is_first_stage $inst]} continue
  incr first_stages
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && [[$iterm getMTerm] getName] eq "D" &&
        [string match sg13g2_sdfrbp* [[$other getMaster] getName]]} {
      dict set second_of [$inst getName] $other
      break
    }
  }
}
set items {}
set paired [dict create]
dict for {name second} $second_of {
  dict set paired [$second getName] 1
}
foreach inst $flops {
  if {[dict exists $paired [$inst getName]]} continue
  set members [list $inst]
  if {[dict exists $second_of [$inst getName]]} {
    lappend members [dict get $second_of [$inst getName]]
  }
  lappend items [list {*}[center $inst] $members]
}
puts "scan flops: [llength $flops], synchronizer first stages: $first_stages, paired with their second stage: [dict size $second_of]"

# Bands
# Eight vertical bands of equal flop count, one per chain, west to east in the
# order of the scan_in pins.
set chains 8
set max_length 700
set total [llength $flops]
if {$total > $chains * $max_length} {
  stop "$total scan flops do not fit $chains chains of $max_length"
}
set bands {}
set band {}
set count 0
foreach item [lsort -integer -index 0 $items] {
  lappend band $item
  incr count [llength [lindex $item 2]]
  if {[llength $bands] < $chains - 1 && $count >= round(double([llength $bands] + 1) * $total / $chains)} {
    lappend bands $band
    set band {}
  }
}
lappend bands $band

# Chain order
# Each band runs as a U: down its west half and back up its east half, so that
# both ends lie on the edge that holds the scan pins. The strip height follows
# from the flop density, which keeps the path near its shortest.
set die [$block getDieArea]
set scan_pin [lindex [[$block findBTerm {scan_in[0]}] getBPins] 0]
set from_north [expr {[[$scan_pin getBBox] yMin] > ([$die yMin] + [$die yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set orders {}
foreach band $bands {
  set xs [lsort -integer [lmap item $band {lindex $item 0}]]
  set ys [lsort -integer [lmap item $band {lindex $item 1}]]
  set area [expr {double([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - [lindex $ys 0])}]
  set strip_rows [expr {max(1, round(sqrt(2.0 * $area / [llength $band]) / $row_height))}]
  set strip_height [expr {$strip_rows * $row_height}]
  set band [lsort -integer -index 0 $band]
  set half [expr {[llength $band] / 2}]
  set order [snake [lrange $band 0 [expr {$half - 1}]] $from_north $strip_height]
  lappend order {*}[lreverse [snake [lrange $band $half end] $from_north $strip_height]]
  set last [lindex $order end]
  if {[llength [lindex $last 2]] == 1 && [is_first_stage [lindex $last 2 0]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  set flop_order {}
  foreach item $order {
    lappend flop_order {*}[lindex $item 2]
  }
  if {[llength $flop_order] > $max_length} {
    stop "chain [llength $orders] holds [llength $flop_order] flops"
  }
  lappend orders $flop_order
}

# Group clock and the partitions that each channel crosses
# The partitions shift in name order, u_demod0 first.
if {$level eq "rxb_demod"} {
  set group_clock [[$block findBTerm clk] getNet]
} else {
  set group_clock [[[$block findInst u_clock_hub/u_mux_clk_top/u_mux] findITerm X] getNet]
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxb_demod"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
puts "lockup latches open while [$group_clock getName] is low"

# Stitching
# Each flop's Q keeps its functional loads and gains the next SCD. The latch
# ends the chain, and at the top the channel then runs through the partitions
# in shift order. The tie cells that held scan_out and the partitions' scan_in
# low are removed.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set report {}
for {set k 0} {$k < $chains} {incr k} {
  set chain [lindex $orders $k]
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  set wire 0
  set pin_box [[lindex [[$block findBTerm "scan_in\[$k\]"] getBPins] 0] getBBox]
  set from [list [$pin_box xMin] [$pin_box yMin]]
  foreach inst $chain {
    set at [center $inst]
    set wire [expr {$wire + abs([lindex $at 0] - [lindex $from 0]) + abs([lindex $at 1] - [lindex $from 1])}]
    set from $at
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set latch [odb::dbInst_create $block $latch_master scan_lockup_$k]
  set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$k]
  set tie_net [odb::dbNet_create $block scan_lockup_reset_$k]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect $group_clock

  # The latch sits beside the pin that it drives, the first partition's
  # scan_in or else the scan_out port, and is clocked by the ordinary tree.
  # Its falling-edge launch then reaches the pin over a short wire.
  if {[llength $partitions]} {
    set target [[$block findInst [lindex $partitions 0]] findITerm "scan_in\[$k\]"]
  } else {
    set target [lindex [[$block findBTerm "scan_out\[$k\]"] getBPins] 0]
  }
  place_beside $latch $tie [$target getBBox]

  set driver [$latch findITerm Q]
  foreach name $partitions {
    set scan_in [[$block findInst $name] findITerm "scan_in\[$k\]"]
    $driver connect [free_tied_net [$scan_in getNet]]
    set driver [[$block findInst $name] findITerm "scan_out\[$k\]"]
    if {[$driver getNet] ne "NULL"} {
      $driver disconnect
    }
  }
  $driver connect [free_tied_net [[$block findBTerm "scan_out\[$k\]"] getNet]]

  puts [format "chain %d: %d flops, %.0f um from scan_in to the last flop" $k [llength $chain] [expr {double($wire) / $dbu}]]
  set names [join [lmap inst $chain {json_string [$inst getName]}] ", "]
  lappend report [format {    {"index": %d, "length": %d, "wire_um": %.1f, "lockup": "%s", "flops": [%s]}} \
    $k [llength $chain] [expr {double($wire) / $dbu}] [$latch getName] $names]
}

# Repair
# The hops from the scan pins to the chain ends, and at the top between the
# partitions, are long enough to need buffers before the clock tree stage.
read_constraints $sdc_files
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer
estimate_parasitics -placement
repair_design

# Legalization
detailed_placement
utl::teeStringBegin
check_placement -verbose
set legal [utl::teeStringEnd]
if {[regexp {\[ERROR} $legal]} {
  stop "check_placement failed"
}
global_connect
check_supplies $block

# Database, netlist and chain report
set out_dir $build_dir
if {[info exists ::env(SCAN_DIR)]} {
  set out_dir $::env(SCAN_DIR)
}
file mkdir $out_dir
write_db $out_dir/3_scan.odb
write_verilog $out_dir/${level}_scan.v
set out [open $out_dir/${level}_chains.json w]
puts $out "\{\"level\": \"$level\", \"scan_flops\": $total, \"lockup_cell\": \"sg13g2_dllrq_1\","
puts $out "  \"partitions\": \[[join [lmap name $partitions {json_string $name}] {, }]\],"
puts $out "  \"chains\": \[\n[join $report ",\n"]\n  \]\}"
close $out
