# ----------------------------------------------------------------------------
# place_picture.tcl  Outlines of the placed design for its picture
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set stream [open $::env(PICTURE_BOXES) w]

proc box_line {stream kind box} {
  puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

box_line $stream die [$block getDieArea]
box_line $stream core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
    set kind flop
  } elseif {[regexp {^(TAPCELL|ICG)} $master]} {
    set kind tap
  } else {
    set kind logic
  }
  box_line $stream $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    box_line $stream pin [$pin getBBox]
  }
}
close $stream
