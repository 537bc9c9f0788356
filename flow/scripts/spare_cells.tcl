# ----------------------------------------------------------------------------
# spare_cells.tcl  Spare gates in the macro channels
# ----------------------------------------------------------------------------
# The late parity change adds a few gates beside the P1 logic, which sits in
# the channels that the macros' pin edges face. Each channel gets one set of
# spare gates spread along it, their inputs on a tie cell of their own and
# their outputs open. They are dont_touch, so that repair leaves them, and
# detailed placement legalises them with the rest. No flop is spared, since a
# flop with a clock pin would join the clock tree.

namespace eval spare {
  variable block [ord::get_db_block]
  variable dbu   [[ord::get_db_block] getDbUnitsPerMicron]
}

set spare::set {
  NAND2x1_ASAP7_75t_R 4
  NOR2x1_ASAP7_75t_R  4
  INVx1_ASAP7_75t_R   2
  AND2x2_ASAP7_75t_R  2
  OR2x2_ASAP7_75t_R   2
  AO21x1_ASAP7_75t_R  2
  OA21x2_ASAP7_75t_R  2
  XOR2x1_ASAP7_75t_R  1
}

# ---------------------------------------------------------------- channels
# A channel lies on the pin side of a macro, up to the next macro or the
# core's edge, over the macro's height.
set core [$spare::block getCoreArea]
set macros {}
foreach inst [$spare::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set channels {}
foreach macro $macros {
  set box [$macro getBBox]
  set pin [[$macro findITerm clk] getBBox]
  set east [expr {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2}]
  set left  [expr {$east ? [$box xMax] : [$core xMin]}]
  set right [expr {$east ? [$core xMax] : [$box xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$east && [$other_box xMin] >= [$box xMax]} {
      set right [expr {min($right, [$other_box xMin])}]
    } elseif {!$east && [$other_box xMax] <= [$box xMin]} {
      set left [expr {max($left, [$other_box xMax])}]
    }
  }
  # Both macros that face a channel, and macros stacked two high, find the
  # same one; its height covers them all.
  set span [list $left $right]
  set low  [$box yMin]
  set high [$box yMax]
  if {[dict exists $channels $span]} {
    lassign [dict get $channels $span] old_low old_high
    set low  [expr {min($low, $old_low)}]
    set high [expr {max($high, $old_high)}]
  }
  dict set channels $span [list $low $high]
}

# ---------------------------------------------------------------- spare sets
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set index 0
set count 0
dict for {span rows} $channels {
  lassign $span left right
  lassign $rows low high
  set x [expr {($left + $right) / 2}]

  set tie [odb::dbInst_create $spare::block $tie_master spare_tie_$index]
  set tie_net [odb::dbNet_create $spare::block spare_tie_net_$index]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $low
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set cells {}
  foreach {master_name number} $spare::set {
    for {set copy 0} {$copy < $number} {incr copy} {
      lappend cells $master_name
    }
  }
  set step [expr {($high - $low) / ([llength $cells] + 1)}]
  set position 1
  foreach master_name $cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 940 "spare cell master $master_name not found"
    }
    set inst [odb::dbInst_create $spare::block $master spare_${index}_$position]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation $x [expr {$low + $position * $step}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr position
    incr count
  }
  puts [format "spare cells: channel %d at x %.2f um, %d gates" $index \
    [expr {double($x) / $spare::dbu}] [llength $cells]]
  incr index
}
global_connect
puts "spare cells: $count gates in $index channels"
