# Stops shared by the stages

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

# Reads the SDC files and stops on any object that matches nothing. OpenSTA
# only warns about those, and such a constraint silently times nothing.
proc read_constraints {files} {
  utl::teeStringBegin
  foreach file $files {
    read_sdc $file
  }
  set log [utl::teeStringEnd]
  set missing [regexp -all -line {^\[WARNING STA-\d+\].* not found\.} $log]
  if {$missing} {
    stop "$missing constraint objects in [join $files] match nothing"
  }
}

# Every supply pin of every instance sits on a supply net.
proc check_supplies {block} {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    stop "[llength $loose] supply pins are unconnected, first [lrange $loose 0 4]"
  }
}

# Macros lie inside the core, on the manufacturing grid, fixed, and apart.
proc check_macros {block} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stop "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stop "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      stop "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        stop "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# No endpoint, input or output is left without a constraint. Inputs named in
# free_inputs (asynchronous ones bounded by set_max_delay, and clocks of other
# modes) may go without an input delay.
proc check_constrained {free_inputs} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock
  set log [utl::teeStringEnd]
  if {[regexp {unconstrained endpoint|missing set_output_delay|no clock} $log]} {
    stop "check_setup found unconstrained logic"
  }
  if {[regexp {missing set_input_delay\.\n((?:  \S+\n?)+)} $log -> listed]} {
    foreach port $listed {
      set free 0
      foreach pattern $free_inputs {
        set free [expr {$free || [string match $pattern $port]}]
      }
      if {!$free} {
        stop "input $port has no input delay"
      }
    }
  }
}

# Names of a list of STA objects
proc full_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}

# Swaps the constraints of one mode for another's in the same session. The
# modes differ in case analysis and period, so every port's case value is
# cleared first, and the new files replace clocks, delays and limits.
proc load_mode {files} {
  foreach port [all_inputs] {
    catch {unset_case_analysis $port}
  }
  read_constraints $files
  set_propagated_clock [all_clocks]
}
