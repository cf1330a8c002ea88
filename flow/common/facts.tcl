# Placed-design facts for scripts/check_floorplan.py

proc microns {block value} {
  return [format %.3f [expr {double($value) / [$block getDbUnitsPerMicron]}]]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc box_json {block box} {
  return "\[[microns $block [$box xMin]], [microns $block [$box yMin]], [microns $block [$box xMax]], [microns $block [$box yMax]]\]"
}

# Free space around each macro: the nearest standard cell on each side whose
# span overlaps the macro's, and the nearest other macro likewise.
proc macro_gaps {block macro} {
  set box [$macro getBBox]
  set gaps [dict create west Inf east Inf south Inf north Inf]
  foreach inst [$block getInsts] {
    if {$inst eq $macro || ![$inst isPlaced]} continue
    set other [$inst getBBox]
    set x_overlap [expr {[$other xMax] > [$box xMin] && [$other xMin] < [$box xMax]}]
    set y_overlap [expr {[$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]}]
    if {$y_overlap && [$other xMax] <= [$box xMin]} {
      dict set gaps west [expr {min([dict get $gaps west], [$box xMin] - [$other xMax])}]
    }
    if {$y_overlap && [$other xMin] >= [$box xMax]} {
      dict set gaps east [expr {min([dict get $gaps east], [$other xMin] - [$box xMax])}]
    }
    if {$x_overlap && [$other yMax] <= [$box yMin]} {
      dict set gaps south [expr {min([dict get $gaps south], [$box yMin] - [$other yMax])}]
    }
    if {$x_overlap && [$other yMin] >= [$box yMax]} {
      dict set gaps north [expr {min([dict get $gaps north], [$other yMin] - [$box yMax])}]
    }
    if {$x_overlap && $y_overlap} {
      dict set gaps overlap [$inst getName]
    }
  }
  set fields {}
  dict for {side gap} $gaps {
    if {$side eq "overlap"} {
      lappend fields "\"overlap\": [json_string $gap]"
    } elseif {$gap == Inf} {
      lappend fields "\"$side\": null"
    } else {
      lappend fields "\"$side\": [microns $block $gap]"
    }
  }
  return "\{[join $fields {, }]\}"
}

proc write_facts {block file extra} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set cell_area 0
  set macro_area 0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros "\{\"name\": [json_string [$inst getName]], \"master\": \"[$master getName]\", \"orient\": \"[$inst getOrient]\", \"box\": [box_json $block [$inst getBBox]], \"gaps\": [macro_gaps $block $inst]\}"
    } elseif {[$master getType] ni {CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend pins "\{\"name\": [json_string [$bterm getName]], \"layer\": \"[[$shape getTechLayer] getName]\", \"box\": [box_json $block $shape]\}"
        break
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file w]
  puts $out "\{"
  puts $out "  \"die\": [box_json $block $die],"
  puts $out "  \"core\": [box_json $block $core],"
  puts $out "  \"utilization\": [format %.5f [expr {($cell_area + $macro_area) / $core_area}]],"
  puts $out "  \"cell_area_um2\": [format %.1f [expr {$cell_area / $dbu / $dbu}]],"
  puts $out "  \"cells\": [llength [$block getInsts]],"
  puts $out "  \"min_routing_layer\": \"[[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName]\","
  puts $out "  \"max_routing_layer\": \"[[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]\","
  foreach {key value} $extra {
    puts $out "  \"$key\": $value,"
  }
  puts $out "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
  puts $out "  \"pins\": \[\n    [join $pins ",\n    "]\n  \]"
  puts $out "\}"
  close $out
}
