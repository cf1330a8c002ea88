# Extracted parasitics at a corner as sign-off reads them

# Sign-off reads one extraction at every corner, with its capacitance scaled
# by the kit's RC spread: 12% more at slow and 12% less at fast. The flow's
# own extraction is the nominal one, so a stage that judges a corner reads a
# copy with the same scale. At slow, the nominal wires had read 0.39 ns of
# setup slack more than sign-off on the top's AXI4-Lite read crossing (run T10).
set spef_capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]

proc corner_spef {corner spef} {
  set scale [dict get $::spef_capacitance_scale $corner]
  set copy [file rootname $spef]_$corner.spef
  set in [open $spef r]
  set text [read $in]
  close $in
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
    stop "$spef does not give its capacitance in pF"
  }
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}

proc read_corner_spef {corner spef} {
  read_spef -corner $corner [corner_spef $corner $spef]
}
