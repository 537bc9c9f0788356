# ----------------------------------------------------------------------------
# cts_post.tcl  Macro clocks, port budgets and repair after the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_figures.tcl]
source [file join [file dirname [info script]] clock_stages.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- leaf slew bound
# Before the macro and port-register steps read the leaves; clock_stages.tcl
# gives the reason and the figures behind it.
cts::bound_leaf_slew $block [list [[$block findBTerm clk] getNet] [[$block findBTerm cfg_clk] getNet]] \
  $::env(CTS_LEAF_SLEW_PS) $::env(CTS_LEAF_SPAN_UM)

# ---------------------------------------------------------------- leaf balance
# Early leaves get a delay buffer and late ones are only counted
# (clock_stages.tcl gives the reason), before the macro feeds and the port
# registers read the leaves.
cts::balance_leaves $block [[$block findBTerm clk] getNet] $::env(CTS_BALANCE_ROUNDS) \
  $::env(CTS_BALANCE_EARLY_PS) $::env(CTS_BALANCE_LATE_PS) $::env(CTS_BALANCE_BUFFER)

# ---------------------------------------------------------------- register tree leaves
# A leaf is a net of the ungated tree, reached from the clock port through
# buffers only, that clocks at least one flop.
set leaves {}
set pending [list [$block findNet $cts::clock_net]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set clocks_flop 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^BUF} [$master getName]]} {
      # The tree builder's dummy loads are buffers with no output net.
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
      set clocks_flop 1
    }
  }
  set source [cts::driver $net]
  if {$clocks_flop && $source ne ""} {
    lappend leaves [list $net [$source getInst]]
  }
}
if {![llength $leaves]} {
  utl::error FLW 933 "no leaf of the register tree found below $cts::clock_net"
}

# ---------------------------------------------------------------- macro clock pins
# The macros' clock pins face six channels, two or four to a channel. Each
# row of macros in a channel gets one BUFx24 between its pins (two pins at
# most), and the channel's buffers are fed by a repeater that stands beside
# the nearest leaf buffer of the ungated tree, on that leaf's input net. A tree net thus takes one short load for each
# channel, and the macros are clocked one buffer after the flops, as in run
# be-4, whose macro input setup had only a few ps to spare. In be-4 one buffer
# for each macro hung directly on the leaves' input nets loaded one net with
# seven buffers up to 70 um away and broke the clock slew limit.
proc cts::channel {block macro pin_x} {
  set box [$macro getBBox]
  set west [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2}]
  set edge ""
  foreach other [$block getInsts] {
    if {$other eq $macro || ![[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$west && [$other_box xMax] <= [$box xMin]} {
      if {$edge eq "" || [$other_box xMax] > $edge} { set edge [$other_box xMax] }
    } elseif {!$west && [$other_box xMin] >= [$box xMax]} {
      if {$edge eq "" || [$other_box xMin] < $edge} { set edge [$other_box xMin] }
    }
  }
  if {$edge eq ""} {
    utl::error FLW 935 "no macro faces the clock pin of [$macro getName]"
  }
  # The channel's two macro edges, west first
  return [expr {$west ? [list $edge [$box xMin]] : [list [$box xMax] $edge]}]
}

set channels {}
foreach name $cts::macros {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend channels [cts::channel $block $macro $pin_x] [list $pin $pin_y [[$macro getBBox] yMax]]
}

set index 0
foreach channel [lsort -integer -index 0 [dict keys $channels]] {
  set members [dict get $channels $channel]
  set x [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]

  set nearest ""
  set nearest_distance 1e30
  foreach leaf $leaves {
    lassign [[lindex $leaf 1] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest [lindex $leaf 1]
      set nearest_distance $distance
    }
  }
  set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set repeater [odb::dbInst_create $block $repeater_master clkbuf_macro_feed_$index]
  set feed [odb::dbNet_create $block clknet_macro_feed_$index]
  $feed setSigType CLOCK
  [$repeater findITerm A] connect [[$nearest findITerm A] getNet]
  [$repeater findITerm Y] connect $feed
  lassign [$nearest getLocation] leaf_x leaf_y
  $repeater setLocation [expr {$leaf_x + [[$nearest getMaster] getWidth]}] $leaf_y
  $repeater setPlacementStatus PLACED

  # One buffer for each row of macros in the channel, two pins at most
  set rows {}
  foreach member $members {
    dict lappend rows [lindex $member 2] $member
  }
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set row_index 0
  dict for {top row} $rows {
    set name clkbuf_macro_${index}_$row_index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block clknet_macro_${index}_$row_index]
    incr row_index
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach member $row {
      [lindex $member 0] connect $net
    }
    set row_y [expr {[tcl::mathop::+ {*}[lmap member $row {lindex $member 1}]] / [llength $row]}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $row_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %-28s drives %d macro clock pins, fed %.1f um from %s on %s" $name [llength $row] \
      [expr {double($nearest_distance) / $dbu}] [$nearest getName] [[[$nearest findITerm A] getNet] getName]]
  }
  incr index
}
global_connect

# ---------------------------------------------------------------- port registers
# Port budgets count from the mean clock arrival of all clk registers, which
# the gated branches pull late. A register on a port path more than 20 ps
# from that mean at SS is moved, with the others of its leaf that lie on the
# same side, to a buffer of its own beside them (a register behind a clock
# gate, with its gate): an early group behind one
# more buffer on its leaf net, a late group on a copy of its leaf buffer one
# level up the tree. Leaves are late where macro buffers load their input net.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

lassign [cts::arrivals] arrivals mean

set leaf_buffers {}
set leaf_offset {}
foreach leaf $leaves {
  set net [lindex $leaf 0]
  dict set leaf_buffers [$net getName] [lindex $leaf 1]
  set times {}
  foreach iterm [$net getITerms] {
    if {[dict exists $arrivals $iterm]} {
      lappend times [dict get $arrivals $iterm]
    }
  }
  if {[llength $times]} {
    dict set leaf_offset [$net getName] [expr {([tcl::mathop::+ {*}$times] / [llength $times] - $mean) * 1e12}]
  }
}

# groups: {leaf side} -> sink name -> {sink {register clock pins} {offsets}}
set groups {}
foreach name [figures::port_registers {lsu_* tex_* mmu_*}] {
  set register [$block findInst [string range $name 0 end-4]]
  set clock_pin [$register findITerm CLK]
  if {![dict exists $arrivals $clock_pin]} continue
  set offset [expr {([dict get $arrivals $clock_pin] - $mean) * 1e12}]
  if {abs($offset) <= 20.0} continue
  set sink $clock_pin
  if {![dict exists $leaf_buffers [[$clock_pin getNet] getName]]} {
    set sink [cts::gate_sink $clock_pin]
    if {$sink eq ""} {
      puts [format "cts: port register %s %+.1f ps is behind no buffered clock gate, left" \
        [$register getName] $offset]
      continue
    }
  }
  set side [expr {$offset < 0 ? "early" : "late"}]
  set key [list [[$sink getNet] getName] $side]
  set sink_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
  if {[dict exists $groups $key $sink_name]} {
    lassign [dict get $groups $key $sink_name] sink pins offsets
  } else {
    set pins {}
    set offsets {}
  }
  lappend pins $clock_pin
  lappend offsets $offset
  dict set groups $key $sink_name [list $sink $pins $offsets]
}

set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set moved {}
set index 0
dict for {key members} $groups {
  lassign $key leaf_name side
  # The buffer that drives the sinks: a leaf buffer, or a buffer between the
  # tree and a clock gate (the tree builder's delay buffers among them).
  set leaf_buffer [[cts::driver [$block findNet $leaf_name]] getInst]
  set sinks {}
  set pins {}
  set offsets {}
  dict for {sink_name member} $members {
    lassign $member sink sink_pins sink_offsets
    lappend sinks $sink
    lappend pins {*}$sink_pins
    lappend offsets {*}$sink_offsets
  }
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]

  if {$side eq "early"} {
    # A clock gate gets a delay buffer of its own beside it. Gates of one
    # leaf can stand tens of microns apart, and one buffer at their centre
    # delayed the texture response registers by 60 ps, from 25 ps early to
    # 40 ps late.
    set shared {}
    set shared_pins {}
    set part 0
    dict for {sink_name member} $members {
      lassign $member sink sink_pins
      if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        set net [cts::stage $block $delay_buffer [$block findNet $leaf_name] ${index}_$part $sink_x $sink_y [list $sink]]
        lappend moved [list ${index}_$part [list $sink] $sink_pins $sink_x $sink_y]
        incr part
      } else {
        lappend shared $sink
        lappend shared_pins {*}$sink_pins
      }
    }
    if {[llength $shared]} {
      set net [cts::stage $block $delay_buffer [$block findNet $leaf_name] $index $x $y $shared]
      lappend moved [list $index $shared $shared_pins $x $y]
    }
  } else {
    set parent_pin [cts::driver [[$leaf_buffer findITerm A] getNet]]
    if {$parent_pin eq "" || ![regexp {^BUF} [[[$parent_pin getInst] getMaster] getName]]} {
      puts [format "cts: %d late port registers of %s have no buffer two levels up, left" \
        [llength $pins] $leaf_name]
      continue
    }
    set parent [$parent_pin getInst]
    set net [cts::stage $block [$leaf_buffer getMaster] [[$parent findITerm A] getNet] $index $x $y $sinks]
    lappend moved [list $index $sinks $pins $x $y]
  }
  puts [format "cts: %d %s port registers of %s (%d sinks) moved to %s, %+.1f to %+.1f ps" \
    [llength $pins] $side $leaf_name [llength $sinks] [$net getName] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  incr index
}

# A group that is now more than 15 ps early gets one more delay buffer, for
# at most three rounds; one level of the tree is about 100 ps at SS. The
# group is measured at its port registers.
for {set round 1} {$round <= 3 && [llength $moved]} {incr round} {
  estimate_parasitics -placement
  lassign [cts::arrivals] arrivals mean
  set early {}
  foreach entry $moved {
    lassign $entry name sinks pins x y
    set times [lmap pin $pins {dict get $arrivals $pin}]
    set offset [expr {([tcl::mathop::+ {*}$times] / [llength $times] - $mean) * 1e12}]
    if {$offset >= -15.0} continue
    set input [lindex $sinks 0]
    set net [cts::stage $block $delay_buffer [$input getNet] ${name}_$round $x $y $sinks]
    lappend early [list ${name}_$round $sinks $pins $x $y]
    puts [format "cts: clknet_port_%s at %+.1f ps, delayed by %s" $name $offset [$net getName]]
  }
  set moved $early
}
global_connect

# ---------------------------------------------------------------- scan chains by leaf
# scan_restitch.tcl gives the reason.
source [file join [file dirname [info script]] scan_restitch.tcl]
restitch::run $::env(SCAN_CHAIN_REPORT)
global_connect

# ---------------------------------------------------------------- constraints on the built tree
# The port budgets count from the registers' mean clock arrival, which exists
# only now; SDC_FILE is no longer set in this stage.
source $::env(FLOW_SDC)
estimate_parasitics -placement
figures::report "cts before repair"
figures::paths $::env(REPORTS_DIR)/4_cts_before_repair.rpt

# ---------------------------------------------------------------- test pins
# buffer_ports leaves out inputs under case analysis, so the test pins get
# their input buffers here. repair_design left the 12,400 scan enable pins on
# that one buffer, reporting nothing to mend, and global-route repair then
# spent over half an hour buffering the net. Both nets therefore get a
# buffer tree by location here, at most 24 loads a buffer. Neither is timed
# in a mode that sign-off judges, since both are constants there.
proc cts::bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [bisect [lrange $sorted $half end] $limit]]
}

proc cts::fanout_tree {block net limit masters} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  while {[llength $loads] > $limit} {
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set items [lmap iterm $loads {list {*}[[$iterm getInst] getLocation] $iterm}]
    set next {}
    set index 0
    foreach cluster [bisect $items $limit] {
      set name [$net getName]_tree_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block $name]
      set sum_x 0
      set sum_y 0
      foreach item $cluster {
        lassign $item x y iterm
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr index
    }
    puts "cts: [$net getName] level $level, $index buffers ([$master getName])"
    set loads $next
    incr level
  }
}

foreach port {scan_enable test_mode} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
    -location [list [expr {double([$box xMax]) / $dbu + 1.0}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name input_$port
  foreach iterm [[$bterm getNet] getITerms] {
    set input_buffer [$iterm getInst]
  }
  cts::fanout_tree $block [[$input_buffer findITerm Y] getNet] 24 \
    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}
global_connect

# ---------------------------------------------------------------- repair
# The tree alone is saved first, so that repair can be run again on it.
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# A fanout bound of 32, which every later repair keeps as well.
set_max_fanout 32 [current_design]
repair_design_helper
repair_timing_helper -setup

# The platform bars the delay cells HB1xp67 to HB4xp67 with its other
# fractional-drive cells, to ease congestion. A delay cell has two pins, and
# HB4xp67 gives about 2.6 times a BUFx2's delay at FF for 1.4 times its area,
# so hold repair here and in the ECO stage may take the RVT delay cells.
# Setup and slew repair choose from the strong buffers only. The global
# route stage bars them again after its hook scripts, so its few hold
# buffers stay BUFx2.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

# Hold repair can end on RSZ-0060 once it has added its quota of buffers,
# with a few scan inputs left over. The buffers already placed stay, the
# leftovers are reported, and the stage goes on.
if {[catch {repair_timing_helper -hold} message]} {
  utl::warn FLW 934 "hold repair stopped: $message"
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
figures::report "cts"
figures::paths $::env(REPORTS_DIR)/4_cts_paths.rpt
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
