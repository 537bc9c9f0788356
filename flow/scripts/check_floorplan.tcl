# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set misses 0

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc verdict {ok text} {
  global misses
  puts [format "%-5s %s" [expr {$ok ? "ok" : "MISS"}] $text]
  if {!$ok} {
    incr misses
  }
}

puts "database: $database"
puts "pin order: $::env(PIN_ORDER_FILE)"

# ---------------------------------------------------------------- outline and utilization
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
verdict [expr {abs([$die dx] - 2.0 * [$die dy]) <= 0.005 * [$die dx]}] \
  [format "die %.3f x %.3f um, twice as wide as tall" [um [$die dx]] [um [$die dy]]]
verdict [expr {abs([$core dx] - 2.0 * [$core dy]) <= 0.005 * [$core dx]}] \
  [format "core %.3f x %.3f um, twice as wide as tall" [um [$core dx]] [um [$core dy]]]

set start [expr {100.0 * ($::env(SYNTH_CELL_AREA) + $::env(SYNTH_MACRO_AREA)) / $core_area}]
verdict [expr {abs($start - 53.0) <= 1.0}] [format \
  "starting utilization %.2f %% (synthesized cells %.1f um2, macros %.1f um2), target 53 +/- 1" \
  $start $::env(SYNTH_CELL_AREA) $::env(SYNTH_MACRO_AREA)]

set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "info  placed: %d cells, %.1f um2 with macros over the core: %.2f %%" [llength $cells] \
  $cell_area [expr {100.0 * ($cell_area + $::env(SYNTH_MACRO_AREA)) / $core_area}]]

# ---------------------------------------------------------------- macros
# Tag macros mirrored (pins east), data macros not (pins west); the first
# large column mirrored, the other two not. A pin edge faces a channel of at
# least 14 um, and the band is flush with the core's north edge.
set expected {}
for {set way 0} {$way < 4} {incr way} {
  lappend expected "u_way4k_$way\[./\]u_tag\[./\]u_macro" fakeram7_256x34 MY
  lappend expected "u_way4k_$way\[./\]u_data\[./\]u_macro" fakeram7_256x32 R0
}
foreach name {u_way64k_0 u_way64k_1} {
  lappend expected "$name\[./\]u_ram\[./\]u_macro" fakeram7_128x64 MY
}
foreach name {u_way64k_2 u_way64k_3 u_way2m_0 u_way2m_1} {
  lappend expected "$name\[./\]u_ram\[./\]u_macro" fakeram7_128x64 R0
}
verdict [expr {[llength $macros] == 14}] "[llength $macros] macros"

set m4 [$tech findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_tracks [$m4_grid getGridY]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set channel_min [expr {round(14.0 * $dbu)}]

foreach {pattern master orientation} $expected {
  set found ""
  foreach inst $macros {
    if {[regexp "^$pattern\$" [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      set found $inst
    }
  }
  if {$found eq ""} {
    verdict 0 "$pattern ($master) not found"
    continue
  }
  set box [$found getBBox]
  set name [$found getName]
  set faults {}
  if {[$found getOrient] ne $orientation} {
    lappend faults "orientation [$found getOrient], wanted $orientation"
  }
  if {[$found getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] \
    || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }

  # flush with the north edge, or one row halo under a macro that is
  set top_gap [expr {[$core yMax] - [$box yMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    set stack_gap [expr {[$other_box yMin] - [$box yMax] - $halo_y}]
    if {$other ne $found && [$other_box xMin] == [$box xMin] &&
        $stack_gap >= 0 && $stack_gap < [$m4 getPitch]} {
      set top_gap [expr {[$core yMax] - [$other_box yMax]}]
    }
  }
  if {$top_gap < 0 || $top_gap >= [$m4 getPitch]} {
    lappend faults [format "band top %.3f um under the north edge" [um $top_gap]]
  }

  foreach iterm [$found getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin_box [$iterm getBBox]
    if {[lsearch -exact -integer $m4_tracks [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] < 0} {
      lappend faults "[[$iterm getMTerm] getName] off the M4 tracks"
      break
    }
  }

  # the pin edge faces a channel
  set west_pins [expr {$orientation eq "R0"}]
  set edge [expr {$west_pins ? [$box xMin] : [$box xMax]}]
  set free [expr {$west_pins ? $edge - [$core xMin] : [$core xMax] - $edge}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $found || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$west_pins && [$other_box xMax] <= $edge} {
      set free [expr {min($free, $edge - [$other_box xMax])}]
    } elseif {!$west_pins && [$other_box xMin] >= $edge} {
      set free [expr {min($free, [$other_box xMin] - $edge)}]
    }
  }
  if {$free < $channel_min} {
    lappend faults [format "pin edge faces %.3f um of channel" [um $free]]
  }

  verdict [expr {[llength $faults] == 0}] [format "%-26s %-3s at (%.3f, %.3f), pins %s facing %.3f um%s" \
    $name [$found getOrient] [um [$box xMin]] [um [$box yMin]] [expr {$west_pins ? "west" : "east"}] \
    [um $free] [expr {[llength $faults] ? " ([join $faults {; }])" : ""}]]
}

# ---------------------------------------------------------------- keep-outs and taps
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x \
      && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] [format "%d cells inside the macro halos (%.2f um x, %.2f um y)" \
  $intruders [um $halo_x] [um $halo_y]]

set tapped {}
foreach inst $cells {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    dict set tapped [lindex [$inst getLocation] 1] 1
  }
}
set untapped 0
foreach row [$block getRows] {
  if {![dict exists $tapped [lindex [$row getOrigin] 1]]} {
    incr untapped
  }
}
verdict [expr {$untapped == 0}] "[llength [$block getRows]] rows, $untapped without a tap cell"

# ---------------------------------------------------------------- pins
set wanted {}
set stream [open $::env(PIN_ORDER_FILE)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lappend wanted $line
}
close $stream

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK}} {
    incr signal_pins
  }
}
verdict [expr {$signal_pins == [llength $wanted]}] \
  "$signal_pins signal pins, [llength $wanted] in the pin-order file"

set south {}
set west {}
set wrong {}
foreach entry $wanted {
  lassign $entry side layer name
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend wrong "$name missing"
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set pin_layer [[$box getTechLayer] getName]
  set on_edge [expr {$side eq "south" ? [$box yMin] == [$die yMin] : [$box xMin] == [$die xMin]}]
  if {!$on_edge || $pin_layer ne $layer} {
    lappend wrong "$name on $pin_layer at ([um [$box xMin]], [um [$box yMin]])"
  }
  if {$side eq "south"} {
    lappend south [list [$box xMin] $name]
  } else {
    lappend west [list [expr {-[$box yMin]}] $name]
  }
}
verdict [expr {[llength $wrong] == 0}] "pin sides and layers ([llength $wrong] wrong: [lrange $wrong 0 3])"

foreach side {south west} {
  set file_order {}
  foreach entry $wanted {
    if {[lindex $entry 0] eq $side} {
      lappend file_order [lindex $entry 2]
    }
  }
  set placed_order {}
  foreach entry [lsort -integer -index 0 [set $side]] {
    lappend placed_order [lindex $entry 1]
  }
  set first ""
  foreach a $file_order b $placed_order {
    if {$a ne $b} {
      set first "first difference: file $a, layout $b"
      break
    }
  }
  verdict [expr {$first eq ""}] "$side edge order equals the pin-order file ([llength $placed_order] pins) $first"
}

# ---------------------------------------------------------------- routing layers
verdict [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
        incr high_pins
      }
    }
  }
}
verdict [expr {$high_pins == 0}] "$high_pins signal pins above M7"

# ---------------------------------------------------------------- scan chains
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc samples_other_domain {inst} {
  set own [clock_port [[$inst findITerm CLK] getNet]]
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set inputs {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        set name [$bterm getName]
        if {$name in {rst_n cfg_rst_n test_mode scan_enable}} continue
        if {([string match cfg_* $name] ? "cfg_clk" : "clk") ne $own} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set source [$iterm getInst]
        if {[regexp {^(SDF|DFF|DHL|DLL)} [[$source getMaster] getName]]} {
          set port [clock_port [[$source findITerm CLK] getNet]]
          if {$port ne "" && $port ne $own} {
            return 1
          }
          continue
        }
        foreach input [$source getITerms] {
          if {[[$input getMTerm] getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
          }
        }
      }
    }
    set nets $inputs
  }
  return 0
}

# The next stage on a chain net: an SI pin, or the lockup latch's D, perhaps
# behind repair buffers.
# Hold repair strings up to a dozen or more buffers on one scan connection,
# so the search goes 64 levels deep.
proc scan_load {net} {
  set nets [list $net]
  for {set level 0} {$level < 64 && [llength $nets]} {incr level} {
    set buffered {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
          return $inst
        }
        if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
          lappend buffered [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $buffered
  }
  return ""
}

proc reaches_port {net name} {
  set nets [list $net]
  for {set level 0} {$level < 64 && [llength $nets]} {incr level} {
    set buffered {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend buffered [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $buffered
  }
  return 0
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set latches 0
  set domain ""
  set mixed 0
  set end ""
  set last ""
  set guard 0
  while {$net ne "NULL" && [incr guard] < 100000} {
    if {$length > 0 && [reaches_port $net "scan_out\[$chain\]"]} {
      set end "scan_out\[$chain\]"
    }
    set next [scan_load $net]
    if {$next eq "" || $end ne ""} break
    set master [[$next getMaster] getName]
    set clock [clock_port [[$next findITerm CLK] getNet]]
    if {[string match DLL* $master]} {
      incr latches
      set domain latch
      set net [[$next findITerm Q] getNet]
    } else {
      if {$domain ne "" && $domain ne $clock && $domain ne "latch"} {
        incr mixed
      }
      set domain $clock
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
  }
  set stitched [expr {$stitched + $length}]
  set tail_samples [expr {$last ne "" && [samples_other_domain $last]}]
  verdict [expr {$end eq "scan_out\[$chain\]" && $mixed == 0 && !$tail_samples}] \
    "chain $chain: $length flops, $latches lockup latches, $mixed clock changes without a latch,\
 ends at '$end' (last stage samples another domain: $tail_samples)"
}
verdict [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops in the chains"

# ---------------------------------------------------------------- legality and supplies
# check_placement and check_power_grid raise an error on an illegal cell or
# macro and on a supply net in pieces; each is caught and counted here.
# check_power_grid returns 1 when every shape and supply pin of the net is
# joined.
verdict [expr {![catch {check_placement -verbose}]}] "legal placement of cells and macros"
foreach supply {VDD VSS} {
  set failed [catch {check_power_grid -net $supply} joined]
  verdict [expr {!$failed && $joined eq "1"}] "$supply grid in one piece, every supply pin reached"
}

# ---------------------------------------------------------------- verdict
if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets held"
