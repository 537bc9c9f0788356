# ----------------------------------------------------------------------------
# supply_shapes.tcl  Special-net shapes on M7 to M9 of a database, as text
# ----------------------------------------------------------------------------
# Environment: DATABASE (.odb), SHAPES (output). One line per shape:
# LAYER XMIN YMIN XMAX YMAX in database units, vias resolved into their
# metal and cut boxes. Used by supply_drc.sh before a GDS exists.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set keep {M7 V7 M8 V8 M9}
set out [open $::env(SHAPES) w]
set count 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          set layer [[$shape getTechLayer] getName]
          if {$layer in $keep} {
            puts $out "$layer [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}]\
                       [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]"
            incr count
          }
        }
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer in $keep} {
          puts $out "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          incr count
        }
      }
    }
  }
}
close $out
puts "supply shapes: $count"
