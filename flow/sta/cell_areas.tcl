# Every instance of a database with its master and area, read by scripts/check_hold_share.py

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines [list "design [$block getName]"]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lappend lines [format "cell %s %s %s %.4f" [$inst getName] [$master getName] [$master getType] $area]
}
lappend lines "instances [llength [$block getInsts]]"
set out [open $::env(CELLS) w]
puts $out [join $lines \n]
close $out
