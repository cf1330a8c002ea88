# rxb_top electrical repair helpers, shared by the global-route and ECO stages

# Pins that miss a limit, by check: slew, capacitance or fanout
proc electrical_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::teeStringEnd]
  set found [dict create max_slew {} max_capacitance {} max_fanout {}]
  set check ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> name]} {
      set check max_$name
    } elseif {[string match "*(VIOLATED)*" $line]} {
      # The fanout check prints no slack for a miss by one load.
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+(\s+[-0-9.]+)? +\(VIOLATED\)$} $line -> pin] || $check eq ""} {
        stop "unread line in the limit report: $line"
      }
      dict lappend found $check $pin
    }
  }
  return $found
}

# Where a pin sits, in database units
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The mean location of some pins, in database units
proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# A violating pin's signal net, its driver pin and its load pins, by the
# timer's objects: the database escapes the brackets in its names.
proc net_ends {pin_name} {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {[llength $net] != 1 || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
    return {}
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $driver] != 1 || [llength $loads] == 0} {
    return {}
  }
  return [list $net $driver $loads]
}

# Nets that miss the slew or capacitance limit, with their driver and loads
proc electrical_nets {} {
  set violators [electrical_violators]
  set nets [dict create]
  foreach check {max_slew max_capacitance} {
    foreach pin [dict get $violators $check] {
      set ends [net_ends $pin]
      if {[llength $ends] == 3} {
        dict set nets [get_full_name [lindex $ends 0]] [lrange $ends 1 2]
      }
    }
  }
  return $nets
}

# Repeaters for a net whose loads lie in other regions than its driver
# Each such group of loads gets a repeater where its region begins, seen from
# the driver, so that the route's turn round the partition comes after it. A
# repeater halfway between driver and loads fell inside a partition and was
# legalized back beside its driver, which left one sg13g2_buf_8 driving
# 2.4 mm of wire at 1.03 ns (run T12). Returns the repeaters added.
proc region_repeaters {driver loads cell prefix} {
  global regions dbu
  lassign [pin_location $driver] dx dy
  set reach [expr {2 * $dbu}]
  set source [region_near $regions $dx $dy $reach]
  set groups [dict create]
  foreach load $loads {
    lassign [pin_location $load] lx ly
    set region [region_near $regions $lx $ly $reach]
    if {$region ne $source && $region ne "partition"} {
      dict lappend groups $region $load
    }
  }
  set added {}
  dict for {region pins} $groups {
    lassign [region_point $regions $region $dx $dy [expr {10 * $dbu}]] x y
    set index [incr ::region_repeater_count]
    lappend added [insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index]
  }
  return $added
}
set region_repeater_count 0
