# rxb_top closing ECO: one func round on the shift round's database
#
# The ECO rounds leave a few paths within the sizing margin whose slow gates
# cannot grow. This stage runs flow/eco.tcl's round (extracted wires, only the
# changed cells placed again, incremental routing and antenna repair) with the
# closing repair of flow/rxb_top/eco_close_hook.tcl in place of the rounds'
# hook, so that the rounds' own stages keep their inputs and are not redone.

set eco_close_hook flow/rxb_top/eco_close_hook.tcl
rename source eco_close_source
proc source {args} {
  set file [lindex $args end]
  if {[info exists ::level] && $file eq "flow/$::level/eco_hook.tcl"} {
    set file $::eco_close_hook
  }
  uplevel 1 [list eco_close_source {*}[lrange $args 0 end-1] $file]
}
if {$::env(ECO_MODE) ne "func"} {
  error "the closing ECO repairs the func mode, not $::env(ECO_MODE)"
}
eco_close_source flow/eco.tcl
