# rxb_top regions round the 2x2 partition block

# The top's cells sit in a west and an east column, in the south and north
# margins, and in the two channels between the partitions. A wire between two
# regions runs round a partition, never across it, since the partitions keep
# their tracks below TopMetal1. Boxes are in database units. The channel arms
# west and east of the crossing share it with the hub.
proc top_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rxb_demod"} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] != 4} {
    error "expected four partitions, found [llength $boxes]"
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set channel_x0 [tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box xMax] < $x1 ? [$box xMax] : -Inf}}]]
  set channel_x1 [tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box xMin] > $x0 ? [$box xMin] : Inf}}]]
  set channel_y0 [tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box yMax] < $y1 ? [$box yMax] : -Inf}}]]
  set channel_y1 [tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box yMin] > $y0 ? [$box yMin] : Inf}}]]
  set cx0 [$core xMin]
  set cy0 [$core yMin]
  set cx1 [$core xMax]
  set cy1 [$core yMax]
  return [dict create \
    west [list $cx0 $cy0 $x0 $cy1] \
    east [list $x1 $cy0 $cx1 $cy1] \
    south [list $x0 $cy0 $x1 $y0] \
    north [list $x0 $y1 $x1 $cy1] \
    channel_west [list $x0 $channel_y0 $channel_x1 $channel_y1] \
    channel_east [list $channel_x1 $channel_y0 $x1 $channel_y1] \
    channel_south [list $channel_x0 $y0 $channel_x1 $channel_y0] \
    channel_north [list $channel_x0 $channel_y1 $channel_x1 $y1]]
}

# Region of a point, or "partition" for a point inside one
proc region_of {regions x y} {
  dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return partition
}

# The point of a region nearest to a given point, kept an inset inside it
proc region_point {regions region x y inset} {
  lassign [dict get $regions $region] x0 y0 x1 y1
  set inset_x [expr {min($inset, ($x1 - $x0) / 2)}]
  set inset_y [expr {min($inset, ($y1 - $y0) / 2)}]
  set x [expr {min(max($x, $x0 + $inset_x), $x1 - $inset_x)}]
  set y [expr {min(max($y, $y0 + $inset_y), $y1 - $inset_y)}]
  return [list $x $y]
}

# Region of a point that may lie on a partition's edge, such as one of its
# pins: a point just inside is taken to the region beside it.
proc region_near {regions x y reach} {
  foreach {step_x step_y} [list 0 0 0 $reach 0 -$reach $reach 0 -$reach 0] {
    set region [region_of $regions [expr {$x + $step_x}] [expr {$y + $step_y}]]
    if {$region ne "partition"} {
      return $region
    }
  }
  return partition
}

# A Manhattan path between two points that keeps to the margins and the
# vertical channel: a point in the north or south margin first steps to its
# lane, an inset into that margin; a path between the two margins runs down
# the middle of the vertical channel. Other pairs take an L, horizontal first.
# Points are in database units; the result includes both ends.
proc channel_path {regions ax ay bx by inset} {
  lassign [dict get $regions north] - north_y0
  lassign [dict get $regions south] - - - south_y1
  lassign [dict get $regions channel_north] channel_x0 - channel_x1
  set channel_x [expr {($channel_x0 + $channel_x1) / 2}]
  set reach [expr {$inset / 4}]
  set lanes [dict create north [expr {$north_y0 + $inset}] south [expr {$south_y1 - $inset}]]
  set a_region [region_near $regions $ax $ay $reach]
  set b_region [region_near $regions $bx $by $reach]
  if {![dict exists $lanes $a_region] || ![dict exists $lanes $b_region]} {
    return [list [list $ax $ay] [list $bx $ay] [list $bx $by]]
  }
  set a_lane [dict get $lanes $a_region]
  set b_lane [dict get $lanes $b_region]
  if {$a_region eq $b_region} {
    return [list [list $ax $ay] [list $ax $a_lane] [list $bx $a_lane] [list $bx $by]]
  }
  return [list [list $ax $ay] [list $ax $a_lane] [list $channel_x $a_lane] \
    [list $channel_x $b_lane] [list $bx $b_lane] [list $bx $by]]
}

# Length of a Manhattan path, and the point at a distance along it
proc path_length {path} {
  set length 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}
proc path_point {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $span} {
      set t [expr {$span ? double($distance) / $span : 0.0}]
      return [list [expr {round($x0 + $t * ($x1 - $x0))}] [expr {round($y0 + $t * ($y1 - $y0))}]]
    }
    set distance [expr {$distance - $span}]
  }
  return [lindex $path end]
}

# Removes a buffer from a single-fanout chain: its loads move to its input net, and any routing
# of that net goes, since the net now reaches new pins. Returns the input net.
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  return $input
}
