# rxb_top steps ahead of the clock tree

source flow/rxb_top/regions.tcl
set regions [top_regions]

# Port buffers
# Every port that switches gets a buffer beside its pin, as in the partition.
# The clock ports, the scan clocks among them, keep their own path to the hub.
# buffer_ports skips inputs under case analysis, such as scan_en, so inputs
# get theirs by insert_buffer.
buffer_ports -outputs -buffer_cell sg13g2_buf_2
set port_buffers {}
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set port [$bterm getName]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  if {$port in {clk axil_clk adc_clk} || [string match scan_clk_* $port]} continue
  if {![llength [$net getITerms]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set name [string map {[ _ ] _} $port]
  lappend port_buffers [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_port_buffer -net_name ${name}_port]
}
puts "input port buffers: [llength $port_buffers]"

# Scan hops
# A hop from a partition's last lockup latch to the next partition is half a
# cycle, and the one from u_demod1 on the north edge to u_demod2 on the south
# edge runs 2.8 mm round the partitions. Repair buffered it along straight
# lines, so after routing its last repeater drove 0.53 pF and the hop took
# 1.95 ns (run T13: -0.120 ns against u_demod2's view). u_demod3's scan_out
# drove the 0.27 pF to its port buffer 0.9 mm away itself (-0.101 ns). Each
# hop into a partition's scan_in, and each from a partition's scan_out to a
# top load, now gets a chain of repeaters along its path through the margins
# and the vertical channel: one beside the partition's output pin, one every
# 500 um, and one beside the load. The last, an sg13g2_buf_4 within 15 um of
# a scan_in pin, gives the pin the sharp slew that the partition's view
# assumes, for its scan_in constraint is a single value.
set hop_step [expr {500 * $dbu}]
set hop_inset [expr {15 * $dbu}]
proc partition_pin {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "rxb_demod"}]
}
proc hop_chain {driver load} {
  global block dbu regions hop_step hop_inset hop_count
  lassign [$driver getAvgXY] - ax ay
  lassign [$load getAvgXY] - bx by
  set path [channel_path $regions $ax $ay $bx $by $hop_inset]
  set length [path_length $path]
  # Distances along the path, from the load back to the driver
  set stops [list [expr {max($length - $hop_inset, $length / 2)}]]
  for {set at [expr {[lindex $stops 0] - $hop_step}]} {$at > $hop_step / 2} {set at [expr {$at - $hop_step}]} {
    lappend stops $at
  }
  if {[partition_pin $driver] && [lindex $stops end] > 4 * $hop_inset} {
    lappend stops $hop_inset
  }
  set pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  set cell sg13g2_buf_4
  set added 0
  foreach at $stops {
    lassign [path_point $path $at] x y
    if {[region_of $regions $x $y] eq "partition"} continue
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_hop_[incr hop_count] -net_name scan_hop_net_$hop_count]
    set pins [get_pins -of_objects $buffer -filter "direction == input"]
    set cell sg13g2_buf_8
    incr added
  }
  return [list $added [expr {double($length) / $dbu}]]
}
# The placement's long-wire buffers on these hops go first, so that each
# chain spans its whole hop.
proc hop_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}
# The partitions' connected scan pins, as a list of pin name and instance terminal
proc partition_scan_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxb_demod"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match scan_in* $pin] || [string match scan_out* $pin]} {
        lappend pins $pin $iterm
      }
    }
  }
  return $pins
}
set wire_buffers_removed 0
foreach {pin iterm} [partition_scan_pins $block] {
  set net [$iterm getNet]
  if {[string match scan_in* $pin]} {
    while {[set driver [hop_net_driver $net]] ne "" && [single_load $net] ne ""
           && [regexp {^wire\d+$} [[$driver getInst] getName]]} {
      set net [bypass_buffer [$driver getInst]]
      incr wire_buffers_removed
    }
  } else {
    while {[set load [single_load $net]] ne "" && [regexp {^wire\d+$} [[$load getInst] getName]]} {
      set net [bypass_buffer [$load getInst]]
      incr wire_buffers_removed
    }
  }
}
puts "scan hops: $wire_buffers_removed long-wire buffers removed"

set hop_count 0
set hops {}
foreach {pin iterm} [partition_scan_pins $block] {
  foreach other [[$iterm getNet] getITerms] {
    if {[string match scan_in* $pin] && [$other isOutputSignal]} {
      lappend hops $other $iterm
    } elseif {[string match scan_out* $pin] && [$other isInputSignal] && ![partition_pin $other]} {
      lappend hops $iterm $other
    }
  }
}
set hop_buffers 0
foreach {driver load} $hops {
  lassign [hop_chain $driver $load] added length
  incr hop_buffers $added
  puts [format "scan hop %s/%s to %s/%s: %.0f um, %d repeaters" [[$driver getInst] getName] \
    [[$driver getMTerm] getName] [[$load getInst] getName] [[$load getMTerm] getName] $length $added]
}
puts "scan hops: [expr {[llength $hops] / 2}], $hop_buffers repeaters"
if {[llength $hops] / 2 < 32} {
  error "expected at least 32 scan hops into the partitions, found [expr {[llength $hops] / 2}]"
}
detailed_placement
estimate_parasitics -placement

# The rows left in the vertical channel are 10 um wide, and sg13g2_buf_16 is
# 12 um, so a tree buffer dropped there could never be legalized. The tree's
# long-wire repair takes the kit's strongest buffer unless it is barred.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set_dont_use sg13g2_buf_16

# Trunks run up to 1.7 mm from the hub to the die's edges. At the default
# spacing of 100 um their buffer chains put the flops 4.7 ns behind clk's pin
# at slow, and OCV derates take 5% of that from every path between branches.
set buffer_distance 200

# Clock gates
# Placement left some gates in the channels, far from their registers, since
# their clock comes from the hub. Each gate more than 100 um from the centroid
# of its loads moves there, so that its own tree starts beside them.
set moved_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + [$box xMin]}]
    set sum_y [expr {$sum_y + [$box yMin]}]
    incr count
  }
  if {!$count} continue
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  set box [$inst getBBox]
  if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > 100 * $dbu} {
    puts [format "clock gate %s moves from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setLocation $x $y
    incr moved_gates
  }
}
if {$moved_gates} {
  detailed_placement
}

# Regions
# The partitions fill the middle of the die, so the top's registers sit in
# the columns, the margins and the channels round them. One tree over all of
# them put branch points inside the partitions, and those that moved out went
# to either side. The branch of the channelizer's product registers ended east
# of the partitions and reached its western leaf through 3 mm of wire (run T8),
# and one branch buffer in the channel drove four leaf buffers in the south
# margin over 1.1 mm at 2.0 ns of slew (run T12). Each hub output with loads in
# more than one region now drives one buffer per region, so the tree builder
# grows a tree for each region and balances them against each other, and no
# tree net leaves its region.
set region_inset [expr {20 * $dbu}]
foreach inst [$block getInsts] {
  if {![string match u_clock_hub/* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_mux2_2"} continue
  set hub_box [$inst getBBox]
  set output [[$inst findITerm X] getNet]
  set load_regions [dict create]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    dict lappend load_regions [region_near $regions $x $y [expr {2 * $dbu}]] $iterm
  }
  if {[dict size $load_regions] < 2} continue
  dict for {region iterms} $load_regions {
    set pins {}
    foreach iterm $iterms {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    # Each region's buffer sits where the region meets the channel from the
    # hub, so that the trunk to it runs along a channel. Placed at its loads'
    # centroid, the south margin's buffer drew a trunk straight across
    # u_demod2, whose long-wire buffer could not be legalized.
    if {$region eq "partition"} {
      set x [$hub_box xMax]
      set y [$hub_box yMin]
    } else {
      lassign [region_point $regions $region [$hub_box xMax] [$hub_box yMin] $region_inset] x y
    }
    set name [string map {/ _ \\ {} [ _ ] _} [$output getName]]_$region
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name ${name}_buffer -net_name $name]
    # The tree builder passes over a net that already has a buffer of its own
    # list made by timing repair (CTS-0105), so the region buffer is marked as
    # part of the netlist.
    [$block findInst [get_full_name $buffer]] setSourceType NETLIST
    puts [format "%s: %d loads in the %s region" [$output getName] [llength $iterms] $region]
  }
}
