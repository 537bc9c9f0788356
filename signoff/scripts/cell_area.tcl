# ----------------------------------------------------------------------------
# cell_area.tcl  Standard-cell area of one database
# ----------------------------------------------------------------------------
# Usage: DATABASE=FILE.odb [EDIT_TCL=FILE.tcl] openroad -no_init -exit cell_area.tcl
# Prints "cell area: COUNT AREA", counted as the flow's stage figures count
# it (taps, fill and decaps left out, macros apart).

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  puts "MISS  no database"
  exit 1
}
read_db $::env(DATABASE)
if {[info exists ::env(EDIT_TCL)] && $::env(EDIT_TCL) ne ""} {
  puts "cell area: edit $::env(EDIT_TCL)"
  source $::env(EDIT_TCL)
}

source [file join [file dirname [info script]] .. .. flow scripts stage_figures.tcl]
lassign [figures::cells] count area
if {$count == 0} {
  puts "MISS  no standard cells counted"
  exit 1
}
puts [format "cell area: %d %.3f" $count $area]
