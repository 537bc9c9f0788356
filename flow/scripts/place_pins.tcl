# ----------------------------------------------------------------------------
# place_pins.tcl  Pins placed from the committed pin-order file
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ---------------------------------------------------------------- pin-order file
set south {}
set west  {}
set stream [open $::env(PIN_ORDER_FILE)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge layer pin
  lappend $edge [list $pin $layer]
}
close $stream
puts "pin order: [llength $south] south, [llength $west] west, from $::env(PIN_ORDER_FILE)"

# ---------------------------------------------------------------- track grid
proc track {layer_name axis position} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$axis eq "x"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [expr {round($position * $dbu)}]
  set best [lindex $tracks 0]
  foreach candidate $tracks {
    if {abs($candidate - $target) < abs($best - $target)} {
      set best $candidate
    }
  }
  return [expr {double($best) / $dbu}]
}

# ---------------------------------------------------------------- south edge
# Spread along the core's width, west to east, leaving one pitch at each end.
set left   [expr {double([$core xMin]) / $dbu}]
set right  [expr {double([$core xMax]) / $dbu}]
set bottom [expr {double([$die yMin]) / $dbu}]
set pitch  [expr {($right - $left) / ([llength $south] + 1)}]
puts [format "south edge: %d pins at %.3f um from x %.3f to %.3f" \
  [llength $south] $pitch [expr {$left + $pitch}] [expr {$right - $pitch}]]

set index 1
foreach entry $south {
  lassign $entry pin layer
  set x [track $layer x [expr {$left + $index * $pitch}]]
  place_pin -pin_name $pin -layer $layer -location [list $x $bottom] -force_to_die_boundary
  incr index
}

# ---------------------------------------------------------------- west edge
# Spread from the foot of the macro band down to the core's south edge, north
# to south. The band's west edge is a macro wall with no pins to reach.
set band 0.0
foreach master {fakeram7_256x34 fakeram7_256x32} {
  set height [expr {double([[[ord::get_db] findMaster $master] getHeight]) / $dbu}]
  set band [expr {max($band, $height)}]
}
set band [expr {max($band, 2.0 * [[[ord::get_db] findMaster fakeram7_128x64] getHeight] / $dbu)}]

set top    [expr {double([$core yMax]) / $dbu - $band - $::env(MACRO_ROWS_HALO_Y)}]
set low    [expr {double([$core yMin]) / $dbu}]
set edge_x [expr {double([$die xMin]) / $dbu}]
set pitch  [expr {($top - $low) / ([llength $west] + 1)}]
puts [format "west edge: %d pins at %.3f um from y %.3f to %.3f" \
  [llength $west] $pitch [expr {$top - $pitch}] [expr {$low + $pitch}]]

set index 1
foreach entry $west {
  lassign $entry pin layer
  set y [track $layer y [expr {$top - $index * $pitch}]]
  place_pin -pin_name $pin -layer $layer -location [list $edge_x $y] -force_to_die_boundary
  incr index
}
