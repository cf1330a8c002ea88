# Scan flop swap, done before the power grid because scan_replace crashes on IHP after it

# Swaps every flop for its scan twin, with SCE on the scan enable and SCD on
# its own Q until the chains are stitched by location after placement.
proc swap_to_scan {block enable_net} {
  set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
  set db [ord::get_db]
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    if {![dict exists $connections Q]} {
      set net [odb::dbNet_create $block ${name}_scan_q]
      [$twin findITerm Q] connect $net
      dict set connections Q $net
    }
    [$twin findITerm SCE] connect $enable_net
    [$twin findITerm SCD] connect [dict get $connections Q]
    dict incr counts $master
  }
  return $counts
}
