# rxb_top steps ahead of the clock tree

# The rows left in the vertical channel are 10 um wide, and sg13g2_buf_16 is
# 12 um, so a tree buffer dropped there could never be legalized.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}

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
