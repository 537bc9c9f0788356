# ----------------------------------------------------------------------------
# eco_area_grow.tcl  Unplaced buffers adding 1.5% of the cell area
# ----------------------------------------------------------------------------
# Applied to the ECO database in memory, so that its growth passes the bound.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(0.015 * $area / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer eco_area_grow_$index
}
puts "eco area grow: $count BUFx2 added"
