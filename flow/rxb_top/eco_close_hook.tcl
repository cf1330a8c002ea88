# rxb_top closing ECO repair, sourced by flow/eco.tcl in place of the rounds' hook
#
# After the three func rounds, the port round and the shift round of run T18,
# sign-off found setup at -0.00943 ns at partial_low_ir[18], one endpoint of
# 11,531. Its path ran through an sg13g2_nand2_2 at 0.742 ns of slew (0.811 ns
# of delay into 150 fF) and an sg13g2_o21ai_1 at 0.423 ns, neither with a
# stronger size. The third round had not buffered them: its sizing estimated
# the path at +0.096 ns, above its 0.08 ns margin, and buffered only gates
# over 0.45 ns. This round judges the paths on the extraction of the routed
# database before it changes anything, with a wider margin and a lower slew,
# and sizes the paths of the clk inputs against the flat timing's reference.

source flow/common/spef.tcl
source flow/rxb_top/electrical.tcl
set dbu [$block getDbUnitsPerMicron]

# The rounds' procedures, cell lists and port settings, read from their
# scripts without running their bodies
proc take_definitions {file pattern} {
  set in [open $file r]
  set text [read $in]
  close $in
  set command ""
  set taken 0
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command] || [regexp "^\\s*set\\s+($pattern)\\s" $command]} {
      uplevel #0 $command
      incr taken
    }
    set command ""
  }
  return $taken
}
set taken [take_definitions flow/rxb_top/eco_hook.tcl {eco_fixed_size|eco_barred_cells}]
incr taken [take_definitions flow/rxb_top/ports.tcl {flat_reference_late|port_setup_margin|clk_inputs}]
foreach name {stronger_cell path_delay_cells eco_fixed_size eco_barred_cells flat_reference_late port_setup_margin clk_inputs} {
  if {[info procs $name] eq "" && ![info exists ::$name]} {
    stop "the rounds' scripts give no $name"
  }
}
puts "closing ECO: $taken procedures and settings read from the rounds' scripts"
set_dont_use $eco_barred_cells

# Corners as sign-off reads them (see the rounds' hook)
foreach corner $corners {
  read_corner_spef $corner $build_dir/objects/$eco_input.spef
}
report_eco $reports/${eco_output}_scaled.rpt

# Slow gates on paths within the margin
# Every output pin over the slew limit on the worst path of an endpoint
# within the margin is mended at its driver: one size up where its family has
# a stronger cell, else an sg13g2_buf_8 beside it for all its loads. Buffers,
# and the cells that keep their size, are left alone.
proc slow_path_outputs {margin slew_limit} {
  set outputs [dict create]
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    foreach pin [lmap point [get_property $path points] {get_property $point pin}] {
      if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] >= $slew_limit} {
        dict set outputs [get_full_name $pin] $pin
      }
    }
  }
  puts "closing ECO: [llength $paths] endpoints within $margin ns"
  return [dict values $outputs]
}

proc close_slow_gates {margin slew_limit} {
  global dbu
  set resized 0
  set buffered 0
  foreach pin [slow_path_outputs $margin $slew_limit] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $master] || [regexp $::eco_fixed_size $master]} continue
    set stronger [stronger_cell $master]
    if {$stronger ne ""} {
      replace_cell $cell $stronger
      incr resized
      continue
    }
    set loads [lindex [net_ends [get_full_name $pin]] 2]
    if {![llength $loads]} continue
    incr buffered
    set location [lmap value [pin_location $pin] {expr {double($value) / $dbu}}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $location \
      -buffer_name eco_close_buffer_$buffered -net_name eco_close_net_$buffered
  }
  puts "closing ECO: $resized gates sized up, $buffered buffered"
}

# The limit: on T19 the worst paths into the FFT multiplier's partial_low
# registers ran through single-size nand3, xnor2 and o21ai gates with output
# slews of 0.38 to 0.40 ns, just under a limit of 0.40 ns, and func missed by
# 0.215 ns after this stage. With 0.30 ns a trial at 6 threads buffered 13
# gates and read +0.081 ns.
close_slow_gates 0.15 0.30
# Inputs against the flat reference
# A clk input's budget starts 0.588 ns later at slow in flat timing than
# here (see flow/rxb_top/ports.tcl), and the port round can only take delay
# cells out while hold allows. On T18, m_axis_tready reached the tdata
# registers with +0.232 ns here and -0.271 ns flat, through a hold cell that
# hold at fast needs and a chain of sg13g2_buf_1 placement buffers. Every
# cell on such a path that is not on the port's own hold path at fast goes
# one size up, twice, with the extraction read again after each pass.
proc size_flat_input_paths {margin} {
  global corners build_dir eco_input
  set limit [expr {[dict get $::flat_reference_late slow] + $margin}]
  set resized 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set held [dict create]
    foreach port $::clk_inputs {
      set hold_paths [find_timing_paths -from $port -path_delay min -scenes fast -group_path_count 1]
      if {![llength $hold_paths]} continue
      foreach point [get_property [lindex $hold_paths 0] points] {
        dict set held [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]] 1
      }
    }
    set sized [dict create]
    set paths [find_timing_paths -from $::clk_inputs -path_delay max -scenes slow -slack_max $limit \
      -group_path_count 1000 -endpoint_path_count 1]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell]} continue
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[dict exists $held $name] || [dict exists $sized $name] || [regexp $::eco_fixed_size $master]} continue
        set stronger [stronger_cell $master]
        if {$stronger eq ""} continue
        replace_cell $cell $stronger
        dict set sized $name 1
      }
    }
    foreach corner $corners {
      read_corner_spef $corner $build_dir/objects/$eco_input.spef
    }
    incr resized [dict size $sized]
    puts "closing ECO: pass $pass, [llength $paths] input paths within $limit ns, [dict size $sized] cells sized up"
  }
  return $resized
}

size_flat_input_paths 0.10
report_eco $reports/${eco_output}_inputs.rpt

# A resized cell keeps its pins and nets, so the extraction is read again
# before the sizing judges them.
foreach corner $corners {
  read_corner_spef $corner $build_dir/objects/$eco_input.spef
}
report_eco $reports/${eco_output}_gates.rpt
repair_timing -setup -setup_margin 0.08 -skip_buffering -skip_gate_cloning
foreach corner $corners {
  read_corner_spef $corner $build_dir/objects/$eco_input.spef
}
report_eco $reports/${eco_output}_sized.rpt
repair_timing -hold -hold_margin 0.03 -setup_margin 0.0
