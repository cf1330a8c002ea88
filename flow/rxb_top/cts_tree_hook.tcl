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

# Partition scan inputs
# The partition's view gives scan_in one setup and one hold value, good for
# the slew of an sg13g2_buf_2 beside the pin. The hop from one partition's
# last lockup latch to the next partition runs round a partition, and its
# 0.29 ns of slew at the pin cost flat timing 13 ps against the view (run
# T12). Each scan_in gets that buffer just outside the partition's edge.
set scan_in_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rxb_demod"} continue
  set edge [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
    if {[$pin yMin] > [$edge yMin] + [$edge getDY] / 2} {
      set y [expr {double([$edge yMax]) / $dbu + 2.0}]
    } else {
      set y [expr {double([$edge yMin]) / $dbu - 6.0}]
    }
    set name [string map {[ _ ] _} "[$inst getName]_[[$iterm getMTerm] getName]"]
    lappend scan_in_buffers [insert_buffer -buffer_cell sg13g2_buf_2 \
      -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
      -location [list $x $y] -buffer_name ${name}_buffer -net_name ${name}_in]
  }
}
puts "partition scan_in buffers: [llength $scan_in_buffers]"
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
