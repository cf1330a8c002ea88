# rxb_top partition antennas, before global route

# The partition's abstract has no antenna values, so a net across its edge can
# break the rule in the GDS while check_antennas passes. Every partition input
# gets a diode just outside the pin, and every gate that a partition drives
# gets one beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rxb_demod"} continue
  set edge [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [$pin xMin]
      set y [expr {[$pin yMin] > [$edge yMin] + [$edge getDY] / 2 ? [$edge yMax] : [$edge yMin] - [$diode_master getHeight]}]
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        set gate [[$load getInst] getBBox]
        add_diode $net [$gate xMax] [$gate yMin]
      }
    }
  }
}
puts "partition antenna diodes: $diodes"
global_connect
if {[catch {detailed_placement} error]} {
  write_db $build_dir/5_diodes_failed.odb
  stop "detailed placement of the partition diodes failed: $error"
}

# Layer adjustments
# The margins carry two partitions' signals each, and the partitions' abstracts
# leave no track over them below TopMetal1. With the stock adjustments (0.65,
# 0.5 and 0.15) global routing ended with 11,214 overflows, nearly all on
# detours over the partitions, so the top leaves the detailed router less.
set layer_adjustments [list Metal2 0.3 Metal3 0.15 Metal4 0.1 Metal5 0.05 TopMetal1 0.1]
