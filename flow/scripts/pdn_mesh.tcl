# ----------------------------------------------------------------------------
# pdn_mesh.tcl  M8 straps added to the finished power grid
# ----------------------------------------------------------------------------
# M8 runs parallel to the rails, and pdngen does not stack a rail's vias
# through an M8 strap (it reports the rails beside each strap as unrepaired
# channels). The straps are therefore drawn here, after pdngen. Each one is
# narrow and centred on a rail of its own net, so the other net's stacks at
# the neighbouring rails stay clear of it. Over the macros it is broken around
# the other net's stacks, and VIA89 joins it to its own net's M9 straps.
#
# The macro grid's stacks land on the fakeram M4 pins, off the rail rows, so
# a stack of the strap's own net can overlap one edge of the strap or end just
# short of it. Merged, such a pad leaves a jog of a few nm (M8.L.1, minimum
# edge length 40 nm); apart, a gap under 40 nm (M8.S.1) or under 120 nm beside
# the pad's 188 nm edge (M8.S.6). The strap is therefore also broken around
# every own-net pad that it does not wholly cover and that lies within the
# clearance of it. Each gap keeps 120 nm (M8.S.6, an edge of 120 to 500 nm)
# from the pad. The rules are those of the flow's ASAP7 KLayout deck.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set m8    [$tech findLayer M8]
set via89 [$tech findVia VIA89]

set width   [expr {round(0.240 * $dbu)}]
set pitch   [expr {round(10.8 * $dbu)}]
set row     [expr {round(0.270 * $dbu)}]
set clear   [expr {round(0.120 * $dbu)}]
set cut     [expr {round(0.114 * $dbu)}]

# ---------------------------------------------------------------- existing supply shapes
# Per net: M9 straps, and the M8 shapes of the grid so far: the bounding boxes
# of vias that touch M8 and pdngen's M8 patches beside them (DRCFILL).
proc via_layers {box} {
  if {[$box getTechVia] ne "NULL"} {
    set via [$box getTechVia]
  } else {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

foreach name {VDD VSS} {
  set straps($name) {}
  set pads($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        if {"M8" in [via_layers $box]} {
          lappend pads($name) $rect
        }
      } elseif {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps($name) $rect
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        lappend pads($name) $rect
      }
    }
  }
}

# Lowest VSS rail; VDD rails lie one row height above each VSS rail.
set vss_rail 1e12
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
      set vss_rail [expr {min($vss_rail, ([$box yMin] + [$box yMax]) / 2)}]
    }
  }
}

# ---------------------------------------------------------------- straps
# VSS on rail 20k + 20, VDD on rail 20k + 39 (5.4 um and 10.53 um up).
set added 0
set vias 0
foreach {name first} [list VSS [expr {$vss_rail + 20 * $row}] VDD [expr {$vss_rail + 39 * $row}]] {
  set other [expr {$name eq "VSS" ? "VDD" : "VSS"}]
  set swire [odb::dbSWire_create [$block findNet $name] ROUTED]

  for {set y $first} {$y + $width / 2 <= [$core yMax]} {incr y $pitch} {
    set low  [expr {$y - $width / 2}]
    set high [expr {$y + $width / 2}]

    # gaps around the other net's pads, and around own-net pads that the
    # strap does not wholly cover
    set gaps {}
    foreach rect $pads($other) {
      lassign $rect x1 y1 x2 y2
      if {$y2 + $clear > $low && $y1 - $clear < $high} {
        lappend gaps [list [expr {$x1 - $clear}] [expr {$x2 + $clear}]]
      }
    }
    foreach rect $pads($name) {
      lassign $rect x1 y1 x2 y2
      if {$y2 + $clear > $low && $y1 - $clear < $high && ($y1 < $low || $y2 > $high)} {
        lappend gaps [list [expr {$x1 - $clear}] [expr {$x2 + $clear}]]
      }
    }
    set start [$core xMin]
    foreach gap [concat [lsort -integer -index 0 $gaps] [list [list [$core xMax] [$core xMax]]]] {
      lassign $gap gap_start gap_end
      set crossing {}
      foreach rect $straps($name) {
        lassign $rect x1 y1 x2 y2
        if {$x1 >= $start && $x2 <= $gap_start && $y1 <= $low && $y2 >= $high} {
          lappend crossing $rect
        }
      }

      # A segment that no own-net M9 strap crosses would float.
      if {[llength $crossing]} {
        odb::dbSBox_create $swire $m8 $start $low $gap_start $high STRIPE
        incr added

        # VIA89 wherever no stack joins the strap to M9 already
        foreach rect $crossing {
          lassign $rect x1 y1 x2 y2
          set covered 0
          foreach pad $pads($name) {
            lassign $pad px1 py1 px2 py2
            if {$px1 < $x2 && $px2 > $x1 && $py1 < $high && $py2 > $low} {
              set covered 1
            }
          }
          if {$covered} continue
          set centre [expr {($x1 + $x2) / 2}]
          foreach offset [list [expr {-3 * $cut / 2}] [expr {-$cut / 2}] [expr {$cut / 2}] [expr {3 * $cut / 2}]] {
            odb::dbSBox_create $swire $via89 [expr {$centre + $offset}] $y STRIPE
            incr vias
          }
        }
      }
      set start [expr {max($start, $gap_end)}]
    }
  }
}
puts "pdn mesh: $added M8 strap segments, $vias VIA89 cuts"
