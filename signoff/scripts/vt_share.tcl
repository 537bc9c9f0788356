# ----------------------------------------------------------------------------
# vt_share.tcl  SLVT share of the standard cells
# ----------------------------------------------------------------------------
# Usage: DATABASE=FILE.odb [EDIT_TCL=FILE.tcl] openroad -no_init -exit vt_share.tcl
# EDIT_TCL is sourced on the database in memory before the count.

set slvt_limit 0.35

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  puts "MISS  no database"
  exit 1
}
read_db $::env(DATABASE)
puts "vt share: database $::env(DATABASE)"
if {[info exists ::env(EDIT_TCL)] && $::env(EDIT_TCL) ne ""} {
  puts "vt share: edit     $::env(EDIT_TCL)"
  source $::env(EDIT_TCL)
}

# ---------------------------------------------------------------- count
# Macros, taps, fill and decaps hold no logic and stay out of the count.
array set count {SL 0 L 0 R 0}
set physical 0
set macros   0
set unknown  {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    incr count($flavor)
  } else {
    lappend unknown $name
  }
}

# ---------------------------------------------------------------- report
set cells [expr {$count(SL) + $count(L) + $count(R)}]
if {$cells == 0} {
  puts "MISS  no standard cells counted"
  exit 1
}
puts [format "vt share: %d macros and %d taps, fill and decaps left out" $macros $physical]
puts [format "  %-6s %8s %8s" flavor cells share]
foreach {flavor label} {SL SLVT L LVT R RVT} {
  puts [format "  %-6s %8d %7.2f%%" $label $count($flavor) [expr {100.0 * $count($flavor) / $cells}]]
}
puts [format "  %-6s %8d" total $cells]

if {[llength $unknown]} {
  puts "MISS  [llength $unknown] cells of no known flavour: [lsort -unique $unknown]"
  exit 1
}
set share [expr {double($count(SL)) / $cells}]
if {$share > $slvt_limit} {
  puts [format "MISS  SLVT share %.2f%% is above %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  exit 1
}
puts [format "PASS  SLVT share %.2f%%, at most %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
