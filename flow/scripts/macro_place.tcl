# ----------------------------------------------------------------------------
# macro_place.tcl  L1 macro band along the north edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# ---------------------------------------------------------------- macros by master and instance
proc find_macro {block master pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^$pattern\$" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 901 "no $master instance matches $pattern"
}

proc size_um {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set tags {}
set datas {}
for {set way 0} {$way < 4} {incr way} {
  lappend tags  [find_macro $block fakeram7_256x34 "u_way4k_$way\[./\]u_tag\[./\]u_macro"]
  lappend datas [find_macro $block fakeram7_256x32 "u_way4k_$way\[./\]u_data\[./\]u_macro"]
}

# Large ways in columns of two, one page size to a column where possible.
set columns {}
foreach {upper lower} {u_way64k_0 u_way64k_1 u_way64k_2 u_way64k_3 u_way2m_0 u_way2m_1} {
  lappend columns [list \
    [find_macro $block fakeram7_128x64 "$upper\[./\]u_ram\[./\]u_macro"] \
    [find_macro $block fakeram7_128x64 "$lower\[./\]u_ram\[./\]u_macro"]]
}

# ---------------------------------------------------------------- channel width
# Fakeram pins are all on the west edge (M4). Each 4 KB way faces its tag
# (mirrored) and data macro across one channel, the first large column faces
# the second, and the third faces its own channel: six channels in all. They
# share the width left over by the macros, and each must hold rows of at
# least 14 um inside the row halo, or tapcell leaves them without taps.
set macro_width 0.0
foreach tag $tags data $datas {
  set macro_width [expr {$macro_width + [lindex [size_um $tag] 0] + [lindex [size_um $data] 0]}]
}
foreach column $columns {
  set macro_width [expr {$macro_width + [lindex [size_um [lindex $column 0]] 0]}]
}

set site      0.054
set channels  6
set channel   [expr {floor(($core_ux - $core_lx - $macro_width) / $channels / $site) * $site}]
set row_halo  $::env(MACRO_ROWS_HALO_X)
set min_channel [expr {14.0 + 2 * $row_halo}]

puts [format "macro band: %.3f um of macros, %d channels of %.3f um (at least %.3f)" \
  $macro_width $channels $channel $min_channel]
# A narrow core still gets the band, so that the design can be placed and
# timed; check_floorplan reports the channels as a miss.
if {$channel < $min_channel} {
  utl::warn FLW 902 [format "core width %.3f um leaves %.3f um channels; %.3f um needed" \
    [expr {$core_ux - $core_lx}] $channel $min_channel]
}

# ---------------------------------------------------------------- placement, west to east
# Each macro's top edge lies on the core's north edge, or on the macro above.
# Its pins must sit on M4 tracks, so it is lowered to the next position
# where they do (less than one pitch); place_macro would round to the nearest
# track instead, which can lift the macro out of the core.
set ::m4_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]

proc pin_offset {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return 0
}

proc put {inst x top orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set offset [pin_offset $master]
  set limit [expr {round($top * $dbu) - [$master getHeight] + $offset}]
  set track [lindex $::m4_tracks 0]
  foreach candidate $::m4_tracks {
    if {$candidate <= $limit} {
      set track $candidate
    }
  }
  set y [expr {double($track - $offset) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  puts [format "  %-28s %-16s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] \
    [$master getName] $orientation [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMax]) / $dbu}]]
  return [expr {double([$box yMin]) / $dbu}]
}

set x $core_lx
foreach tag $tags data $datas {
  put $tag $x $core_uy MY
  set x [expr {$x + [lindex [size_um $tag] 0] + $channel}]

  put $data $x $core_uy R0
  set x [expr {$x + [lindex [size_um $data] 0]}]
}

# The two macros of a column stand one row halo apart. Abutting, the lowest
# pin of the upper macro lay against the lower one's obstruction, and the
# router could not reach it without a spacing violation on M4.
set stack_gap $::env(MACRO_ROWS_HALO_Y)

# The last column is flush with the east edge, and takes up the rounding.
foreach column $columns orientation {MY R0 R0} index {0 1 2} {
  set width [lindex [size_um [lindex $column 0]] 0]
  if {$index == 2} {
    set x [expr {$core_ux - $width}]
  }
  set bottom [put [lindex $column 0] $x $core_uy $orientation]
  put [lindex $column 1] $x [expr {$bottom - $stack_gap}] $orientation
  set x [expr {$x + $width + $channel}]
}
