# ----------------------------------------------------------------------------
# cell_area.tcl  Standard-cell area of one database
# ----------------------------------------------------------------------------
# Usage: DATABASE=FILE.odb [EDIT_TCL=FILE.tcl] openroad -no_init -exit cell_area.tcl
# Prints "cell area: COUNT AREA". Taps, fill and decaps are left out and
# macros apart, as in the flow's stage figures.

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  puts "MISS  no database"
  exit 1
}
read_db $::env(DATABASE)
if {[info exists ::env(EDIT_TCL)] && $::env(EDIT_TCL) ne ""} {
  puts "cell area: edit $::env(EDIT_TCL)"
  source $::env(EDIT_TCL)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set count 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr count
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$count == 0} {
  puts "MISS  no standard cells counted"
  exit 1
}
puts [format "cell area: %d %.3f" $count $area]
