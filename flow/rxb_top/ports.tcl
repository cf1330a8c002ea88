# rxb_top ECO round on the port budgets of clk, against the reference that
# flat timing reads
#
# The budgets in constraints/rxb_top/interfaces.sdc count from the register
# that at_mean_arrival picks: the one nearest the mean clk arrival over the
# registers that the session sees. Here, as in signoff's timing with the
# partitions' views, those are the top's registers only. In a flat session
# they are the partitions' registers too, which are clocked later, so every
# budget starts later. Flat sessions of run T14 (make flat-timing-mode) put
# the difference at 0.588 ns at slow (scan_in[5]: +0.360 ns of setup slack
# here, -0.228 ns flat) and 0.251 ns at fast (m_axis_tdata[5]: +0.233 ns of
# hold slack here, -0.018 ns flat). A later reference costs an input setup
# slack and an output hold slack; the input hold and output setup sides gain.
#
# So this round asks each clk port for its flat slack plus a margin here:
# an input whose setup is short loses delay cells of the hold repair on its
# path, as long as hold keeps its margin at fast, and an output whose hold
# is short gets delay cells ahead of its port buffer, as long as setup keeps
# its margin at slow. The ports are those that interfaces.sdc budgets
# against clk.

set flat_reference_late {slow 0.588 fast 0.251}
set port_setup_margin 0.10
set port_hold_margin 0.06
# The new nets take a name of their own: a net and a cell of one name make
# the SPEF readers take the net's nodes (name:N) for pins of the cell.
set port_delay_cell sg13g2_dlygate4sd1_1

proc port_path {port side delay corner} {
  set paths [find_timing_paths -$side $port -path_delay $delay -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [lindex $paths 0]
}

proc port_slack {port side delay corner} {
  set path [port_path $port $side $delay $corner]
  if {$path eq ""} {
    stop "no [dict get {max setup min hold} $delay] path at [get_full_name $port] at $corner"
  }
  return [get_property $path slack]
}

# Delay cells on a path, in path order, each with its delay there
proc path_delay_cells {path} {
  global block
  set cells {}
  set last_inst ""
  set last_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set inst_name [file dirname $pin]
    if {$inst_name eq $last_inst && [regexp {/X$} $pin]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [regexp {^sg13g2_dlygate} [[$inst getMaster] getName]]} {
        lappend cells [list $inst_name [expr {$arrival - $last_arrival}]]
      }
    }
    set last_inst $inst_name
    set last_arrival $arrival
  }
  return $cells
}

proc repair_port_inputs {ports} {
  global flat_reference_late port_setup_margin port_hold_margin
  set removed 0
  foreach port $ports {
    set name [get_full_name $port]
    set setup [port_slack $port from max slow]
    set need [expr {[dict get $flat_reference_late slow] + $port_setup_margin - $setup}]
    if {$need <= 0} continue
    set hold_path [port_path $port from min fast]
    set hold [get_property $hold_path slack]
    set fast_delays [dict create]
    foreach cell [path_delay_cells $hold_path] {
      dict set fast_delays {*}$cell
    }
    # Fewest cells first: the longest delays go first, while hold allows.
    set cut 0.0
    set cut_fast 0.0
    set gone {}
    foreach cell [lsort -real -decreasing -index 1 [path_delay_cells [port_path $port from max slow]]] {
      lassign $cell inst_name delay
      if {$cut >= $need} break
      if {![dict exists $fast_delays $inst_name]} continue
      set fast [dict get $fast_delays $inst_name]
      if {$hold - $cut_fast - $fast < $port_hold_margin} continue
      bypass_buffer [$::block findInst $inst_name]
      lappend gone $inst_name
      set cut [expr {$cut + $delay}]
      set cut_fast [expr {$cut_fast + $fast}]
      incr removed
    }
    puts [format "port %s: setup %.3f ns, hold %.3f ns at fast; %.3f ns short of the flat reference; delay cells removed: %s (%.3f ns at slow, %.3f at fast)" \
      $name $setup $hold $need [expr {[llength $gone] ? [join $gone] : "none"}] $cut $cut_fast]
  }
  return $removed
}

proc repair_port_outputs {ports} {
  global flat_reference_late port_setup_margin port_hold_margin port_delay_cell block dbu
  set target [expr {[dict get $flat_reference_late fast] + $port_hold_margin}]
  set added 0
  foreach port $ports {
    set name [get_full_name $port]
    set hold [port_slack $port to min fast]
    if {$hold >= $target} continue
    # The port's own buffer beside the pin drives it: the cells go ahead of it.
    set buffer ""
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [[$iterm getInst] getName]
      }
    }
    if {$buffer eq ""} {
      stop "no driver found for output $name"
    }
    set box [[$block findInst $buffer] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set before $hold
    set count 0
    while {$hold < $target} {
      if {$count == 3} {
        stop [format "output %s: hold %.3f ns at fast after %d delay cells" $name $hold $count]
      }
      insert_buffer -buffer_cell $port_delay_cell -load_pins [get_pins $buffer/A] -location $location \
        -buffer_name port_hold_delay -net_name port_hold_net
      set hold [port_slack $port to min fast]
      incr count
    }
    incr added $count
    set setup [port_slack $port to max slow]
    if {$setup < $port_setup_margin} {
      stop [format "output %s: setup %.3f ns at slow after its hold delay cells" $name $setup]
    }
    puts [format "port %s: hold %.3f ns at fast, %.3f ns after %d %s ahead of %s; setup %.3f ns at slow" \
      $name $before $hold $count $port_delay_cell $buffer $setup]
  }
  return $added
}

# The clk budgets of interfaces.sdc
set clk_inputs [get_ports {scan_in[*] m_axis_tready}]
set clk_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid irq mbist_done mbist_fail scan_out[*]}]
set removed [repair_port_inputs $clk_inputs]
set added [repair_port_outputs $clk_outputs]
puts "port budgets: $removed delay cells removed from inputs, $added added at outputs"
