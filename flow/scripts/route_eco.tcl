# ----------------------------------------------------------------------------
# route_eco.tcl  Timing repair on the routed database, as a stage of its own
# ----------------------------------------------------------------------------
# Reads 5_3_fillcell.odb and writes 5_route.odb and 5_route.sdc, which the
# final stage reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] stage_figures.tcl]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Same routing layers and adjustments as the global-route stage.
source [file join [file dirname [info script]] global_route_pre.tcl]

set block [ord::get_db_block]
namespace eval eco {}

# ---------------------------------------------------------------- unique names
# The scan enable and test mode trees of the tree stage gave each buffer
# and its output net one name, which a netlist reader refuses (a cell and a
# signal of one name). Such nets take a suffix.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from the cells of the same name"

# ---------------------------------------------------------------- supply pins of dont_touch cells
# global_connect leaves dont_touch cells alone, so the spare gates and their
# tie cells kept open supply pins. Each is tied to its rail here, with
# dont_touch lifted for the connection only.
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set tied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {![dict exists $supplies $type] || [$iterm getNet] ne "NULL"} continue
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [dict get $supplies $type]
    $inst setDoNotTouch $touch
    incr tied
  }
}
puts "eco: $tied supply pins of dont_touch cells tied to their rails"

# ---------------------------------------------------------------- extracted timing
# extract_parasitics drops the router's patches from the wires it reads, so
# a written copy of the database is extracted in a session of its own and
# this one keeps its wires whole. One SPEF, read at each corner on its own.
proc eco::extract {name database} {
  set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  set script $::env(OBJECTS_DIR)/5_4_eco_extract.tcl
  set file [open $script w]
  puts $file "read_db $database"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  return $spef
}

# ---------------------------------------------------------------- result
# The database is written ahead of its extraction, which runs on the copy.
proc eco::finish {name} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  eco::extract $name $::env(RESULTS_DIR)/5_route.odb
  figures::report "eco $name"
  figures::paths $::env(REPORTS_DIR)/5_4_eco_$name.rpt
}

# ---------------------------------------------------------------- without repair
# With ECO_REPAIR = 0 the stage only renames, ties and reports.
if {!$::env(ECO_REPAIR)} {
  eco::finish routed
  exit
}

write_db $::env(OBJECTS_DIR)/5_4_eco_before.odb
set spef [eco::extract before $::env(OBJECTS_DIR)/5_4_eco_before.odb]
figures::report "eco before"
figures::paths $::env(REPORTS_DIR)/5_4_eco_before.rpt
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

# ---------------------------------------------------------------- leakage by Vt swaps
# R, L and SL flavours of a cell share one footprint, so a swap to a slower
# flavour keeps every wire and cuts leakage (SDFHx1 leaks 6.6 times less as R
# than as L at SS). Cells whose pins all keep ECO_POWER_SL_PS of setup slack
# at SS go from SL to L, then those that keep ECO_POWER_L_PS go from L to R,
# clock tree cells and dont_touch cells aside. Each step swaps its cells
# together and reads the SPEF again, since a swapped cell's nets lose their
# delays in this session. A swapped cell on the worst path of an endpoint
# below the setup margin at SS, or of one below the hold margin at FF, goes
# back, for at most ECO_POWER_ROUNDS rounds. Cells whose output slew at SS
# exceeds ECO_POWER_SLEW_PS are left, and a step that adds slew violations
# is undone whole.
proc eco::clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

proc eco::min_setup_slack {instance} {
  set worst INF
  foreach pin [get_pins -of_objects $instance] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc eco::max_output_slew {instance} {
  set worst 0.0
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc eco::load_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Swapped cells on the worst paths of endpoints below a margin
proc eco::on_failing_paths {swaps delay scene margin} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
      if {[dict exists $swaps $name]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

proc eco::recover_leakage {block from to slack_ps spef} {
  set swaps {}
  foreach instance [get_cells *] {
    set inst [sta::sta_to_db_inst $instance]
    set master [[$inst getMaster] getName]
    if {![regexp "_ASAP7_75t_$from\$" $master] || [$inst isDoNotTouch] || [eco::clock_cell $inst]} continue
    set slack [eco::min_setup_slack $instance]
    if {$slack eq "INF" || $slack < $slack_ps} continue
    if {[eco::max_output_slew $instance] > $::env(ECO_POWER_SLEW_PS)} continue
    dict set swaps [get_full_name $instance] [list $instance $master]
  }
  set slews [sta::max_slew_violation_count]
  dict for {name entry} $swaps {
    lassign $entry instance master
    replace_cell $instance [regsub "_$from\$" $master "_$to"]
  }
  eco::load_spef $spef
  puts [format "eco: leakage %s to %s: %d cells with %.0f ps of setup slack swapped" $from $to [dict size $swaps] $slack_ps]
  set slews_after [sta::max_slew_violation_count]
  if {$slews_after > $slews} {
    dict for {name entry} $swaps {
      replace_cell {*}$entry
    }
    eco::load_spef $spef
    puts "eco: leakage $from to $to: slew violations rose from $slews to $slews_after, every swap undone"
    return 0
  }
  for {set round 1} {$round <= $::env(ECO_POWER_ROUNDS)} {incr round} {
    set back [concat [eco::on_failing_paths $swaps max slow $::env(ECO_SETUP_MARGIN)] \
      [eco::on_failing_paths $swaps min fast $::env(ECO_HOLD_MARGIN)]]
    if {![llength $back]} break
    foreach name [lsort -unique $back] {
      if {![dict exists $swaps $name]} continue
      replace_cell {*}[dict get $swaps $name]
      dict unset swaps $name
    }
    eco::load_spef $spef
    puts [format "eco: leakage %s to %s round %d: %d swaps undone, %d kept, setup at SS %.1f ps, hold at FF %.1f ps" \
      $from $to $round [llength [lsort -unique $back]] [dict size $swaps] \
      [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
  }
  return [dict size $swaps]
}

if {$::env(ECO_POWER_ROUNDS) > 0} {
  set kept_sl [eco::recover_leakage $block SL L $::env(ECO_POWER_SL_PS) $spef]
  set kept_l  [eco::recover_leakage $block L R $::env(ECO_POWER_L_PS) $spef]
  puts "eco: leakage swaps kept: $kept_sl from SL to L, $kept_l from L to R"
  figures::report "eco leakage"
}

# ---------------------------------------------------------------- setup by Vt swaps
# R, L and SL flavours of a cell share one footprint, so a swap keeps every
# wire. repair_timing is not used here: on this routed database it takes
# the wires off every net whose cell it tries (115 nets for 42 swaps), and
# its cell swaps crash the global router (signal 11 in addDirtyNet) unless
# the incremental global route has been started. On the worst path of
# each failing endpoint, cells are swapped to SL one at a time, slowest
# stage first, and a swap stays only if the endpoint gains and neither hold
# at its outputs nor the slew violations get worse.
proc eco::footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master ""]
}

proc eco::hold_slack {instance} {
  set worst INF
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc eco::hold_kept {before after} {
  if {$after eq "INF"} {
    return 1
  }
  if {$after >= $::env(ECO_HOLD_MARGIN)} {
    return 1
  }
  return [expr {$before ne "INF" && $after >= $before}]
}

# Swappable cells of a path, with the delay of their stage, slowest first.
proc eco::path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    # The first point is the launching flop's output, so that flop's stage
    # counts from the clock's arrival at its CLK pin.
    if {$previous eq "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/CLK"]
      if {[llength $clock_pin]} {
        set previous [get_property $clock_pin arrival_max_rise]
      }
    }
    if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set instance [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $instance]
      set master [[$inst getMaster] getName]
      if {![$inst isDoNotTouch] && [regexp {_ASAP7_75t_(R|L)$} $master]} {
        lappend cells [list $instance [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $cells]
}

set slew_violations [sta::max_slew_violation_count]
set swapped {}
set tried [dict create]
set stuck [dict create]
while {1} {
  set failing {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
    if {![dict exists $stuck [get_full_name [get_property $path endpoint]]]} {
      lappend failing $path
    }
  }
  if {[llength $failing] == 0} break
  set path [lindex $failing 0]
  set endpoint [get_property $path endpoint]
  set gained 0
  foreach cell [eco::path_cells $path] {
    set instance [lindex $cell 0]
    set name [get_full_name $instance]
    if {[dict exists $tried $name]} continue
    dict set tried $name 1
    set inst [sta::sta_to_db_inst $instance]
    set old [[$inst getMaster] getName]
    set new "[eco::footprint $old]_ASAP7_75t_SL"
    set setup_before [get_property $endpoint slack_max]
    set hold_before [eco::hold_slack $instance]
    replace_cell $instance $new
    set setup_after [get_property $endpoint slack_max]
    set hold_after [eco::hold_slack $instance]
    if {$setup_after > $setup_before + 0.1 && [eco::hold_kept $hold_before $hold_after]
        && [sta::max_slew_violation_count] <= $slew_violations} {
      lappend swapped $name $old $new
      puts [format "eco: %s %s -> %s, %s %.1f -> %.1f ps" $name $old $new \
        [get_full_name $endpoint] $setup_before $setup_after]
      set gained 1
      break
    }
    replace_cell $instance $old
  }
  if {!$gained} {
    dict set stuck [get_full_name $endpoint] 1
    puts [format "eco: no swap left on the path to %s, %.1f ps" [get_full_name $endpoint] [get_property $endpoint slack_max]]
  }
}
puts "eco: [expr {[llength $swapped] / 3}] cells swapped to SL, [dict size $stuck] endpoints left short"
puts "eco: max slew violations [sta::max_slew_violation_count], $slew_violations before"

# The swaps leave the session's delays on the nets they touched wrong (in a
# trial, WNS -1,283 ps at SS against +5.2 ps with the SPEF read again). The
# wires are unchanged, so the same SPEF is read again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

lassign [figures::cells] count area slvt
set share [expr {100.0 * $slvt / $count}]
if {$share > $::env(ECO_SLVT_SHARE)} {
  error [format "eco: SLVT share %.2f%% is above %s%%" $share $::env(ECO_SLVT_SHARE)]
}
figures::report "eco setup"

# ---------------------------------------------------------------- hold by Vt swaps
# A slower flavour keeps the footprint and every wire as well. In be-19 the
# routed design missed hold at FF by 0.6 ps on one scan input
# (u_lsu.g_warp[2].filter_vpn_q[1]/SI), and the hold buffers that followed
# sent the router over the whole design: 2,488, 2,454, 3,947 and 3,907
# violations in its first four passes, when it was stopped. So, ahead of any
# buffer, the cells on the worst path of each endpoint below the hold
# margin at FF go one flavour slower (SL to L, L to R), the launching
# register included and clock cells, clock gates and dont_touch cells
# aside, one at a time from the path's start, and then the capturing
# register, whose hold time grows with a slower flavour. On be-19's miss,
# a path from the port through two RVT buffers, the capturing register as
# RVT gave +2.5 ps at FF against -0.6, with the flow SDC's 10 ps more on
# the scan inputs' hold than sign-off's. A swap stays only if the
# endpoint gains, the setup slack at the cell's pins at SS stays at the
# setup margin or at its own, and the slew violations do not grow. The
# SPEF is read again after each swap, since a swap leaves the delays of
# the nets it touched wrong in this session. Only an endpoint still below
# the gate then calls for buffers and the route below.
proc eco::hold_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set instance [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $instance]
    if {[$inst isDoNotTouch] || [eco::clock_cell $inst]} continue
    if {[regexp {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName]]} {
      lappend cells $instance
    }
  }
  return $cells
}

proc eco::hold_endpoint_slack {endpoint} {
  set worst INF
  foreach path [find_timing_paths -path_delay min -scenes fast -to $endpoint -group_path_count 1 \
      -endpoint_path_count 1] {
    set worst [get_property $path slack]
  }
  return $worst
}

set hold_swaps {}
set tried [dict create]
set stuck [dict create]
while {1} {
  set path ""
  foreach candidate [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
    if {![dict exists $stuck [get_full_name [get_property $candidate endpoint]]]} {
      set path $candidate
      break
    }
  }
  if {$path eq ""} break
  set endpoint [get_property $path endpoint]
  set gained 0
  set candidates [eco::hold_cells $path]
  if {![get_property $endpoint is_port]} {
    set capture [get_cells -of_objects $endpoint]
    set inst [sta::sta_to_db_inst $capture]
    if {![$inst isDoNotTouch] && [regexp {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName]]} {
      lappend candidates $capture
    }
  }
  foreach instance $candidates {
    set name [get_full_name $instance]
    if {[dict exists $tried $name]} continue
    dict set tried $name 1
    set inst [sta::sta_to_db_inst $instance]
    set old [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_SL$} $old]} {
      set new [regsub {_SL$} $old _L]
    } else {
      set new [regsub {_L$} $old _R]
    }
    set hold_before [eco::hold_endpoint_slack $endpoint]
    set setup_before [eco::min_setup_slack $instance]
    set slews [sta::max_slew_violation_count]
    replace_cell $instance $new
    eco::load_spef $spef
    set hold_after [eco::hold_endpoint_slack $endpoint]
    set setup_after [eco::min_setup_slack $instance]
    set setup_kept [expr {$setup_after eq "INF" || $setup_after >= $::env(ECO_SETUP_MARGIN)
                          || ($setup_before ne "INF" && $setup_after >= $setup_before)}]
    if {$hold_after > $hold_before + 0.1 && $setup_kept && [sta::max_slew_violation_count] <= $slews} {
      lappend hold_swaps [list $name $old $new]
      puts [format "eco: %s %s -> %s, %s hold %.1f -> %.1f ps" $name $old $new \
        [get_full_name $endpoint] $hold_before $hold_after]
      set gained 1
      break
    }
    replace_cell $instance $old
    eco::load_spef $spef
  }
  if {!$gained} {
    dict set stuck [get_full_name $endpoint] 1
    puts [format "eco: no slower flavour left on the path to %s, hold %.1f ps" \
      [get_full_name $endpoint] [eco::hold_endpoint_slack $endpoint]]
  }
}
puts "eco: [llength $hold_swaps] cells swapped to a slower flavour for hold, [dict size $stuck] endpoints left below the margin"
figures::report "eco hold swaps"

# ---------------------------------------------------------------- without hold misses
# The Vt swaps change no wire. Hold buffers need the router, whose first
# pass covers the whole design however few nets changed (26 minutes and
# 2,284 violations on be-5), so the stage ends here unless the extracted
# design misses hold at either corner.
if {[sta::worst_slack -min -scene fast] >= $::env(ECO_HOLD_GATE) &&
    [sta::worst_slack -min -scene slow] >= $::env(ECO_HOLD_GATE)} {
  eco::finish after
  exit
}

# ---------------------------------------------------------------- snapshot
# Cells by place and footprint, signal nets by their pins, without the fill.
remove_fillers

proc eco::state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [eco::footprint [[$inst getMaster] getName]]]
}

proc eco::pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco::state $inst]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [eco::pins $net]
  }
}

# ---------------------------------------------------------------- hold by buffers
global_route -start_incremental

# The buffers' nets are estimated from the incremental global route until
# the routed design is extracted again.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
  -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Hold repair can leave a few endpoints (RSZ-0064); each gets one buffer
# ahead of its pin.
set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 20 \
  -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)]
set index 0
foreach path $paths {
  set pin [get_property $path endpoint]
  insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
  puts [format "eco: buffer ahead of %s, hold %.1f ps before" [get_full_name $pin] [get_property $path slack]]
}

# Only new cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
figures::report "eco hold"

# ---------------------------------------------------------------- nets routed again
# Nets of new or moved cells, nets whose pins changed, and nets that the
# hold repair left without wires.
set new 0
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [eco::state $inst]} continue
    incr changed
  } else {
    incr new
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set removed 0
dict for {name inst_state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco::pins $net]} {
    dict set nets $name $net
  } elseif {[$net getWire] eq "NULL" && [llength [eco::pins $net]] > 1} {
    dict set nets $name $net
  }
}
puts "eco: $new new cells, $changed moved, $removed removed, [dict size $nets] nets routed again"

# Each such net loses its wires, and one of its pins is connected again so
# that the incremental global route takes it up.
dict for {name net} $nets {
  puts "eco: routed again $name"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental

# ---------------------------------------------------------------- detailed route
# The router can stop on a pin with no access point (DRT-1231) on a net that
# was not touched, even one far from every new cell (the scan enable pin of
# u_way4k_0.ppn[13] in a trial). That net loses its wires too, keeps its
# guides, and the router runs again, at most three times in all.
proc eco::route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
}

for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -variable route_log eco::route} message]} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$message ne "DRT-1231" || $attempt == 3 || [llength $pins] == 0} {
    error "eco: detailed route stopped: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $pin has no access point, [$net getName] routed again"
  }
}
if {![regexp {.*Number of violations = (\d+)} $route_log line violations]} {
  error "eco: no violation count in the router's report"
}
puts "eco: $violations router violations after the last pass"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# ---------------------------------------------------------------- routed result
eco::finish after
