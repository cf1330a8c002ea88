# rxb_top ECO repair, one mode a session

source flow/common/spef.tcl
source flow/rxb_top/regions.tcl
source flow/rxb_top/electrical.tcl
set regions [top_regions]
set dbu [$block getDbUnitsPerMicron]

# Corners as sign-off reads them
# The stage reads the nominal extraction at every corner. Sign-off scales its
# capacitance by corner, and on the nominal wires T10's repair here saw
# +0.330 ns of setup slack where sign-off found -0.059 ns, so it changed
# nothing. The repair below reads the scaled copies.
foreach corner $corners {
  read_corner_spef $corner $build_dir/objects/$eco_input.spef
}
report_eco $reports/${eco_output}_scaled.rpt

# The cell one drive strength up in the same family, or "" if none is allowed
proc stronger_cell {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
    return ""
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet ${family}_*] {
    if {[regexp {^(.*)_(\d+)$} [get_name $cell] -> name_family size] && $name_family eq $family
        && $size > $drive && "${family}_$size" ni $::eco_barred_cells} {
      lappend sizes $size
    }
  }
  if {[llength $sizes] == 0} {
    return ""
  }
  return ${family}_[lindex [lsort -integer -unique $sizes] 0]
}

# Cells that keep their size: clock gates, hold delay cells, lockup latches,
# diodes, ties and fill
set eco_fixed_size {^sg13g2_(lgcp|slgcp|dlygate|dllrq|dlhq|antenna|tie|fill|decap|sighold)}

# Clock nets over a limit, with their driver and loads
# The tree builder's nets come here too once routed. In run T13 a delay
# buffer's input lay 770 um from its driver across the channel crossing
# (1.21 ns), and an SRAM's clock pins behind their tap buffer read 0.61 ns
# against their 0.6 ns limit.
proc clock_electrical_nets {} {
  set violators [electrical_violators]
  set nets [dict create]
  foreach check {max_slew max_capacitance} {
    foreach pin [dict get $violators $check] {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {[llength $net] != 1 || [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $driver] == 1 && [llength $loads]} {
        dict set nets [get_full_name $net] [list $driver $loads]
      }
    }
  }
  return $nets
}

# The net's driver one size up, if its family has a stronger cell
proc size_up_driver {driver} {
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || [regexp $::eco_fixed_size $master]} {
    return 0
  }
  set stronger [stronger_cell $master]
  if {$stronger eq ""} {
    return 0
  }
  replace_cell $cell $stronger
  return 1
}

# Only a resized driver can be judged in the same session: a new net has no
# extracted wires, and the net that it splits keeps all of its old ones. So
# the drivers grow one size a round while their nets still miss, and a net
# whose driver cannot grow gets one repeater, which the next round's
# extraction judges.
#
# The nets are judged against 0.9 ns, not the limit of 1 ns itself, because
# the routing after a round can lengthen a repaired net again. In run T12 the
# second round sized up the driver of a net at 1.16 ns, and the net came out
# of the routing at 1.03 ns.
proc repair_electrical {} {
  global block dbu
  set_max_transition 0.9 [current_design]
  set resized 0
  set repeaters 0
  set split 0
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    dict for {net_name ends} [dict merge [electrical_nets] [clock_electrical_nets]] {
      incr changed [size_up_driver [lindex $ends 0]]
    }
    incr resized $changed
    if {$changed == 0} break
  }
  set clock_nets [clock_electrical_nets]
  dict for {net_name ends} [dict merge [electrical_nets] $clock_nets] {
    lassign $ends driver loads

    # A logic gate far from its loads gets its repeater beside it, since a
    # small gate cannot drive the wire to a repeater where the loads' region
    # begins (4.8 ns of slew from an o21ai_1 over 950 um).
    lassign [pin_location $driver] dx dy
    lassign [pins_centre $loads] cx cy
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![dict exists $clock_nets $net_name] && ![string match sg13g2_buf_* $master]
        && abs($dx - $cx) + abs($dy - $cy) > 300 * $dbu} {
      incr repeaters
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
        -buffer_name eco_driver_repeater_$repeaters -net_name eco_driver_repeater_net_$repeaters
      continue
    }
    set added [region_repeaters $driver $loads sg13g2_buf_8 eco_region_repeater]
    if {[llength $added]} {
      incr repeaters [llength $added]
      continue
    }
    set x [expr {($dx + $cx) / 2.0 / $dbu}]
    set y [expr {($dy + $cy) / 2.0 / $dbu}]
    incr repeaters
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $x $y] \
      -buffer_name eco_repeater_$repeaters -net_name eco_repeater_net_$repeaters
  }

  # Fanout: the farthest loads beyond eight move to a new buffer among them.
  set violators [electrical_violators]
  foreach pin [dict get $violators max_fanout] {
    set ends [net_ends $pin]
    if {[llength $ends] != 3} continue
    lassign $ends net driver loads
    if {[llength $loads] <= 8} continue
    lassign [pin_location $driver] dx dy
    set ranked {}
    foreach load $loads {
      lassign [pin_location $load] lx ly
      lappend ranked [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $load]
    }
    set pins {}
    foreach load [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $loads] - 8}]] {
      lappend pins [lindex $load 1]
    }
    lassign [pins_centre $pins] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    incr split
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
      -buffer_name eco_fanout_$split -net_name eco_fanout_net_$split
  }
  set_max_transition 1.0 [current_design]
  puts "ECO electrical: $resized drivers sized up, $repeaters repeaters, $split nets split for fanout"
}

# Region trees
# The hub drives one buffer per region, and the tree builder balanced the
# regions' trees with its own estimates. Routed, their mean arrivals at slow
# spread over 0.78 ns (run T13: west 3.641, east 4.098, north 4.035 and south
# 4.420 ns), 11 of the builder's delay buffers stood ahead of the north
# margin's tree, and the twiddle registers there missed setup into the west
# strip by 0.172 ns. Only the extracted wires give these arrivals, so each
# func round measures them here and moves every region's mean to the mean of
# all the registers behind that hub output: a late region loses the delay
# buffers in the single-fanout chain ahead of its buffer, and an early one
# gets sg13g2_buf_8 cells there. New cells have no extracted wires yet, so the
# next round measures again.

# Registers clocked through a net, past buffers, inverters and clock gates
proc clock_registers {net} {
  set registers {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set name [$master getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $registers
}

# Latest arrival over the corners, in ns
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc balance_region_trees {} {
  global block dbu
  set tolerance 0.06
  set step 0.12
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(.+?)_(west|east|south|north|channel_west|channel_east|channel_south|channel_north|partition)_buffer\d*$} \
        [$inst getName] -> hub region]} {
      dict set groups $hub $region $inst
    }
  }
  set removed 0
  set added 0
  dict for {hub regions} $groups {
    set sum 0.0
    set count 0
    set means [dict create]
    dict for {region inst} $regions {
      set arrivals [lmap pin [clock_registers [[$inst findITerm X] getNet]] {late_arrival $pin}]
      if {![llength $arrivals]} continue
      dict set means $region [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set sum [expr {$sum + [tcl::mathop::+ {*}$arrivals]}]
      incr count [llength $arrivals]
    }
    if {$count == 0} continue
    set target [expr {$sum / $count}]
    dict for {region mean} $means {
      set inst [dict get $regions $region]
      set gap [expr {$mean - $target}]
      set action ""
      if {$gap > $tolerance} {
        # Delay buffers upstream in the single-fanout chain, nearest first
        set cut 0.0
        set driver [$inst findITerm A]
        while {$cut + $tolerance < $gap} {
          set net [$driver getNet]
          set source ""
          set loads 0
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              set source [$iterm getInst]
            } else {
              incr loads
            }
          }
          if {$source eq "" || $loads != 1 || ![regexp {^(delaybuf_|region_delay_buffer)} [$source getName]]} break
          set delay [expr {[late_arrival [get_pins [$source getName]/X]] - [late_arrival [get_pins [$source getName]/A]]}]
          if {$cut + $delay > $gap + $tolerance} break
          set driver [$source findITerm A]
          bypass_buffer $source
          set cut [expr {$cut + $delay}]
          incr removed
          set driver [$inst findITerm A]
        }
        set action [format "%.3f ns of delay buffers removed" $cut]
      } elseif {$gap < -$tolerance} {
        set count [expr {int(round(-$gap / $step))}]
        set box [$inst getBBox]
        for {set k 0} {$k < $count} {incr k} {
          insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$inst getName]/A] \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name region_delay_buffer -net_name region_delay
        }
        incr added $count
        set action "$count sg13g2_buf_8 added"
      }
      puts [format "region tree %s %s: mean %.3f ns, target %.3f ns %s" $hub $region $mean $target $action]
    }
  }
  puts "region trees: $removed delay buffers removed, $added added"
}

# Rebuffer chains
# The setup repair at global routing can string single-fanout rebuffer cells
# in series on a side path and then fail on it. In run T17, 28 of them stood
# between two xnor gates of the FFT multiplier (3.4 ns), and
# partial_low_rr[5] missed setup by 0.265 ns after the second func round.
# Chains of four or more are taken out, and the nets that they joined lose
# their wires. The hold repair of the round pads any path that needed them.
proc rebuffer_chain_link {inst} {
  if {![string match rebuffer* [lindex [split [$inst getName] /] end]]} {
    return 0
  }
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc rebuffer_chain_next {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set sinks [$net getITerms]
  if {[llength $sinks] != 2 || [llength [$net getBTerms]]} {
    return ""
  }
  foreach iterm $sinks {
    set sink [$iterm getInst]
    if {$sink ne $inst && [rebuffer_chain_link $sink]} {
      return $sink
    }
  }
  return ""
}

# The chain's loads move to the net that feeds it, and its cells and inner
# nets are deleted. remove_buffers merges the global routes of the nets that
# it joins, and on T17's 28-cell chain the incremental router then stopped
# with GRT-0703, so the pins are moved one by one, which the router sees as
# ordinary changes of the feeding net.
proc bypass_chain {chain} {
  set source [[[lindex $chain 0] findITerm A] getNet]
  set sink [[[lindex $chain end] findITerm X] getNet]
  if {[llength [$sink getBTerms]]} {
    stop "rebuffer chain [[lindex $chain 0] getName] ends on a port"
  }
  foreach iterm [$sink getITerms] {
    if {[$iterm getInst] eq [lindex $chain end]} continue
    $iterm disconnect
    $iterm connect $source
  }
  set inner {}
  foreach inst $chain {
    lappend inner [[$inst findITerm X] getNet]
  }
  foreach inst $chain {
    odb::dbInst_destroy $inst
  }
  foreach net $inner {
    odb::dbNet_destroy $net
  }
  if {[$source getWire] ne "NULL"} {
    odb::dbWire_destroy [$source getWire]
  }
}

proc remove_rebuffer_chains {} {
  global block
  set next [dict create]
  set fed [dict create]
  foreach inst [$block getInsts] {
    if {![rebuffer_chain_link $inst]} continue
    set following [rebuffer_chain_next $inst]
    if {$following ne ""} {
      dict set next [$inst getName] $following
      dict set fed [$following getName] 1
    }
  }
  set names {}
  set chains 0
  dict for {head following} $next {
    if {[dict exists $fed $head]} continue
    set chain [list [$block findInst $head]]
    set name $head
    while {[dict exists $next $name]} {
      set inst [dict get $next $name]
      lappend chain $inst
      set name [$inst getName]
    }
    if {[llength $chain] < 4} continue
    incr chains
    bypass_chain $chain
    lappend names {*}$chain
  }
  puts "rebuffer chains: $chains of four or more, [llength $names] cells removed"
}

# Weak gates on failing paths
# A gate of the smallest size in a family with no stronger cell (the xor and
# xnor gates) cannot be sized up, and where it drives a long wire on a path
# within the sizing margin it gets an sg13g2_buf_8 beside it for all its
# loads. In run T17 an sg13g2_xnor2_1 drove 190 um of wire at 0.76 ns of slew
# on the path into partial_low_ir[18] (-0.401 ns). With only the paths that
# still missed after sizing, the second round left an sg13g2_xor2_1 at
# 0.53 ns on the same endpoint, which the sizing had estimated as met and the
# routing then put at -0.207 ns.
proc buffer_weak_drivers {margin} {
  global dbu
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  set done [dict create]
  set added 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_buf_* $master] || [regexp $::eco_fixed_size $master]} continue
      if {[stronger_cell $master] ne ""} continue
      if {[get_property $pin slew_max] < 0.45} continue
      set ends [net_ends [get_full_name $pin]]
      if {[llength $ends] != 3} continue
      set net_name [get_full_name [lindex $ends 0]]
      if {[dict exists $done $net_name]} continue
      dict set done $net_name 1
      lassign [pin_location $pin] x y
      incr added
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lindex $ends 2] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_weak_driver_$added -net_name eco_weak_driver_net_$added
    }
  }
  puts "weak drivers: $added sg13g2_buf_8 added beside them"
}

# No cell wider than the 10 um rows of the vertical channel
set eco_barred_cells {sg13g2_buf_16 sg13g2_dfrbp_2}
set_dont_use $eco_barred_cells

# The round on the port budgets (flow/rxb_top/ports.tcl) reads the func
# constraints too, and runs alone.
set eco_step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
if {$eco_step eq "ports"} {
  source flow/rxb_top/ports.tcl
  report_eco $reports/${eco_output}_ports.rpt
  return
}

switch $eco_mode {
  func {
    # Slew, capacitance and fanout, without repair_design: on this routed
    # database it judges the nets that it rebuilds by wire load models
    # (EST-0027), and its wire buffers on T9's routed top ended up as
    # sg13g2_buf_1 cells driving 0.52 pF after legalization. Tried on T10's
    # routed top with the weakest buffers barred, it still left 32 of 101
    # violations and took 0.04 ns of setup slack. Here the driver of a net
    # that misses is sized up where its family has a stronger cell, else the
    # net gets an sg13g2_buf_8 repeater halfway to its loads, and a net with
    # too many loads gets one buffer for its farthest ones. The region trees
    # are balanced first, so that repair sees the clocks that stay.
    balance_region_trees
    report_eco $reports/${eco_output}_regions.rpt
    repair_electrical
    report_eco $reports/${eco_output}_design.rpt
    # Setup by sizing alone, so that no new long wire comes in, then hold by
    # buffers beside the endpoint. The margin covers what the new wires of
    # the touched nets may add.
    remove_rebuffer_chains
    repair_timing -setup -setup_margin 0.08 -skip_buffering -skip_gate_cloning
    # The sizing times the nets of the cells that it resized as if they had no
    # wire (EST-0027), which put T17's third round 0.22 ns above the next
    # extraction. The extraction is read again after each pass, since a
    # resized cell keeps its pins and nets.
    foreach corner $corners {
      read_corner_spef $corner $build_dir/objects/$eco_input.spef
    }
    repair_timing -setup -setup_margin 0.08 -skip_buffering -skip_gate_cloning
    foreach corner $corners {
      read_corner_spef $corner $build_dir/objects/$eco_input.spef
    }
    report_eco $reports/${eco_output}_sized.rpt
    buffer_weak_drivers 0.08
    repair_timing -hold -hold_margin 0.03 -setup_margin 0.0
  }
  default {
    # The scan shift crossings from adc_clk's to axil_clk's registers read
    # 0.16 ns less hold slack extracted than with placement estimates (run T8).
    # In run T13 this round repaired u_adc_fifo/g_entry[1].data[5], and the
    # routing after it left the path at -0.063 ns at fast: the margin in this
    # last round is 0.06 ns.
    set clock_gates [get_cells -hier -filter "ref_name == sg13g2_slgcp_1" *]
    unset_dont_touch $clock_gates
    repair_timing -hold -hold_margin 0.06 -setup_margin 0.0
  }
}
