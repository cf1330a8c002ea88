# Release 1.2's functional patch on release 1.1's routed top

package require json
set reading_db 1
source flow/common/setup.tcl
source flow/common/checks.tcl
read_db $::env(START_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
set eco_dir $build_dir/eco
set handle [open $::env(PATCH)]
set patch [json::json2dict [read $handle]]
close $handle

proc db_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stop "patch: instance $name is not in the start"
  }
  return $inst
}

proc db_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
  }
  return $net
}

proc db_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop "patch: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Start state
# Fill comes back in the final stage. Every other start cell keeps its place.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set ::clock_tree_built 1
read_constraints $sdc_files
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer
global_route -start_incremental

# Nets whose pins change lose their wires below
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}
set new_nets {}
set new_insts {}

# New cells and flops
foreach cell [concat [dict get $patch cells] [dict get $patch flops]] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    stop "patch: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  if {$inst eq "NULL"} {
    stop "patch: [dict get $cell name] could not be created"
  }
  lappend new_insts $inst
}

# Pins of the new cells
foreach cell [concat [dict get $patch cells] [dict get $patch flops]] {
  set inst [db_inst [dict get $cell name]]
  dict for {pin net_name} [dict get $cell pins] {
    set net [db_net $net_name]
    [db_pin $inst $pin] connect $net
    touch $net
  }
}

# Changed endpoints move to the patch's nets
foreach move [dict get $patch reconnect] {
  set iterm [db_pin [db_inst [dict get $move instance]] [dict get $move pin]]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne [dict get $move old]} {
    stop "patch: [dict get $move instance]/[dict get $move pin] is not on [dict get $move old]"
  }
  touch $old
  $iterm disconnect
  set net [db_net [dict get $move new]]
  $iterm connect $net
  touch $net
}

# Dead gates
foreach name [dict get $patch removed] {
  set inst [db_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}
foreach net [dict values $touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
global_connect

# Placement
# Each new cell starts at the mean of the placed cells on its nets; cells that
# meet only new cells follow in a second pass. Every start cell is locked, so
# that legalization moves only the new ones.
proc neighbours_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      set box [$neighbour getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    set centre [neighbours_centre $inst]
    if {[llength $centre]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    stop "patch: [$inst getName] has no placed neighbour"
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch {detailed_placement} error]} {
  write_db $build_dir/5_change_failed.odb
  stop "detailed placement of the patch failed: $error"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_supplies $block

# Moved start cells would break the freeze, so they stop the stage.
proc check_unmoved {step} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [lindex [dict get $::start_cells $name] 1] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    stop "$step moved [llength $moved] start cells: [lrange $moved 0 9]"
  }
}
check_unmoved "the patch's legalization"

# New flops
# Each new flop takes its clock, its reset and its scan enable each from the
# nearest start flop of its module on the same clock root as the patch's
# reference whose net on that pin has room under the fanout limit of 8 (on T16
# a reset net at 8 went to 9), and goes into the clock source's chain just
# ahead of it. The patch's reference can sit far away: its clock leaf may
# be a local buffer that the tree stage put beside a few distant sinks.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The nearest flop of a module whose net on a pin has room, on the given clock
# root, or "" if none
proc nearest_flop {inst module pin root} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other [$::block getInsts] {
    set name [$other getName]
    if {$other eq $inst || [string first $module $name] != 0 || [string first / $name [string length $module]] >= 0} continue
    if {![string match sg13g2_sdfrbp* [[$other getMaster] getName]]} continue
    set net [[db_pin $other $pin] getNet]
    if {$net eq "NULL" || [sink_count $net] >= 8} continue
    set clock [[db_pin $other CLK] getNet]
    if {$clock eq "NULL" || [clock_root $clock] ne $root} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

set insertions {}
foreach flop [dict get $patch flops] {
  set inst [db_inst [dict get $flop name]]
  set reference [db_inst [dict get $flop reference]]
  set root [clock_root [[db_pin $reference CLK] getNet]]
  set module [string range [$inst getName] 0 [string last / [$inst getName]]]
  # Reset and scan enable without room anywhere come from the clock source, and
  # the repair round splits their nets for fanout.
  foreach pin {CLK RESET_B SCE} {
    set source [nearest_flop $inst $module $pin $root]
    if {$source eq "" && $pin eq "CLK"} {
      stop "patch: no flop of $module on clock root $root has room on its clock for [$inst getName]"
    } elseif {$source eq ""} {
      puts "patch: no $pin net of $module has room, so [$inst getName] shares its clock source's"
      set source $best
    }
    set net [[db_pin $source $pin] getNet]
    [db_pin $inst $pin] connect $net
    touch $net
    lassign [$inst getLocation] x y
    lassign [$source getLocation] sx sy
    puts [format "patch: %s/%s from %s, %.1f um away" [$inst getName] $pin [$source getName] \
      [expr {double(abs($sx - $x) + abs($sy - $y)) / $dbu}]]
    if {$pin eq "CLK"} {
      set best $source
    }
  }
  set scan_net [[db_pin $best SCD] getNet]
  [db_pin $inst SCD] connect $scan_net
  touch $scan_net
  set q_net [[db_pin $inst Q] getNet]
  [db_pin $best SCD] disconnect
  [db_pin $best SCD] connect $q_net
  touch $q_net
  lappend insertions "[$inst getName] [$best getName]"
}
set out [open $eco_dir/chain_insertions.txt w]
puts $out [join $insertions \n]
close $out
global_connect

# Routing of the touched nets
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_options [list -output_drc $reports/5_change_drc.rpt -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_options
}
utl::teeStringBegin
check_placement -verbose
set legal [utl::teeStringEnd]
if {[regexp {\[ERROR} $legal]} {
  stop "check_placement failed after the patch"
}
check_unmoved "antenna repair"

# Patch summary
set added [expr {[llength [$block getInsts]] - [dict size $start_cells] + [llength [dict get $patch removed]]}]
utl::teeFileBegin $reports/5_change.rpt
puts "patch: $added cells added, [llength [dict get $patch removed]] removed, [dict size $touched] nets routed again"
puts "patch: [llength $insertions] flops put into chains"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
utl::teeFileEnd
write_db $build_dir/5_change.odb
write_verilog $build_dir/rxb_top_scan.v
check_antennas -report_file $reports/5_change_antenna.rpt
