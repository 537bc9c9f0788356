# ----------------------------------------------------------------------------
# clock_stages.tcl  Clock arrivals and delay stages for port registers
# ----------------------------------------------------------------------------

namespace eval cts {}

proc cts::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock arrival of every clk register pin at one corner, and their mean,
# which the port budgets count from.
proc cts::arrivals {{corner slow}} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [sta::sta_to_db_pin $pin] [dict get $corners $corner]
  }
  set sum 0.0
  dict for {iterm time} $arrivals {
    set sum [expr {$sum + $time}]
  }
  return [list $arrivals [expr {$sum / [dict size $arrivals]}]]
}

# A port register behind a clock gate is moved with its gate: the gate's
# clock pin is the sink that changes nets, and the whole gated branch, with
# any other registers on it, shifts by the same step.
proc cts::gate_sink {clock_pin} {
  set net [$clock_pin getNet]
  for {set level 0} {$level < 10} {incr level} {
    set source [cts::driver $net]
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set sink [$inst findITerm CLK]
      set source [cts::driver [$sink getNet]]
      if {$source ne "" && [regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
        return $sink
      }
      return ""
    } else {
      return ""
    }
  }
  return ""
}

# One buffer between a clock net and some of its sinks
proc cts::stage {block master input name x y sinks} {
  set buffer [odb::dbInst_create $block $master clkbuf_port_$name]
  set net [odb::dbNet_create $block clknet_port_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  return $net
}

# ---------------------------------------------------------------- leaf slew bound
# Centre of a list of instance terminals, from their instances' origins
proc cts::centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Halves of a list of sinks, cut across the longer side of their box
proc cts::halves {iterms} {
  set items [lmap iterm $iterms {list {*}[[$iterm getInst] getLocation] $iterm}]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 2}] \
               [lmap item [lrange $sorted $half end] {lindex $item 2}]]
}

# Half-perimeter of the box of a list of sinks, in the database's units
proc cts::span {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Groups of sinks, halved until each group's box has a half-perimeter of at
# most limit (dbu), or holds one sink
proc cts::span_groups {iterms limit} {
  if {[llength $iterms] < 2 || [cts::span $iterms] <= $limit} {
    return [list $iterms]
  }
  lassign [cts::halves $iterms] first second
  return [concat [cts::span_groups $first $limit] [cts::span_groups $second $limit]]
}

# Leaf nets of the clock trees below the given nets: nets driven by a buffer
# whose loads are all sinks (register, clock gate or macro clock pins, and
# the tree builder's dummy loads, which are buffers with no output net).
# The walk passes through buffers and clock gates.
proc cts::leaf_nets {roots} {
  set leaves {}
  set seen {}
  set pending $roots
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks {}
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
          set buffered 1
          continue
        }
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
      lappend sinks $iterm
    }
    set source [cts::driver $net]
    if {!$buffered && [llength $sinks] && $source ne ""
        && [regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
      lappend leaves [list $net $source $sinks]
    }
  }
  return $leaves
}

# Worst clock slew over a leaf's sinks, in ps, at the slowest loaded corner
proc cts::leaf_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Leaf slew bound. The tree builder bounds a cluster's diameter, and places
# a small gated tree's leaf buffers at the branch points of its H-tree, not
# among their sinks. In run be-7 the BUFx24 of
# clknet_2_1__leaf_u_lsu.g_warp[21].filter_clk stood 40 um from the centre
# of its 14 sinks, and five such leaves broke the clock slew limit at TT once
# routed (81.2 ps against 60). The tree stage's own wire model (M5) reads
# those leaves at 20 to 30 ps. The platform's clock wire model, which allows
# for the narrow lower layers that a leaf is routed on, read them at 52 to
# 70 ps at TT, among the seven worst of 1,131 leaves, and 1.03 to 1.2 times
# higher at SS (run be-8's placement, the same as be-7's). So every leaf is
# estimated here with the platform's model at SS, and one whose worst sink
# exceeds limit_ps is cut across the longer side of its sinks' box, again
# and again, until each group's box has a half-perimeter of at most span_um.
# The first group keeps the leaf buffer, each other group gets a copy of it
# on the same input net, so that every sink stays at the same tree level;
# each buffer stands at the centre of its group. On be-8's placement, halves
# alone left two leaves of wide boxes (96 x 19 and 70 x 4 um) at 55 and 39 ps
# at TT and every other below 33 ps.
proc cts::bound_leaf_slew {block roots limit_ps span_um} {
  set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  # Slews at the sinks come from the tree only once the clocks propagate
  set_propagated_clock [all_clocks]
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set over {}
  set worst 0.0
  foreach leaf [cts::leaf_nets $roots] {
    lassign $leaf net source sinks
    set slew [cts::leaf_slew $net]
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $limit_ps && [llength $sinks] > 1} {
      lappend over [list $net $source $sinks $slew]
    }
  }
  puts [format "cts: leaf slew worst %.1f ps at SS, %d leaves over %.1f ps" $worst [llength $over] $limit_ps]
  set index 0
  foreach entry $over {
    lassign $entry net source sinks slew
    set buffer [$source getInst]
    set master [$buffer getMaster]
    set input [[$buffer findITerm A] getNet]
    set groups [cts::span_groups $sinks $span]
    set outputs {}
    set first 1
    # A leaf cut into more than two groups gets a buffer of its own at the
    # centre of its groups, which drives every group's buffer: in run be-9
    # copies of such leaves hung on the one input net of the leaf buffer,
    # which then reached across 75 to 115 um and made their flops, and every
    # other leaf on that net, the latest of the tree (section 6 of the third
    # closure run's record).
    if {[llength $groups] > 2} {
      set centres [lmap group $groups {cts::centre $group}]
      set x [expr {[tcl::mathop::+ {*}[lmap c $centres {lindex $c 0}]] / [llength $centres]}]
      set y [expr {[tcl::mathop::+ {*}[lmap c $centres {lindex $c 1}]] / [llength $centres]}]
      set trunk_master [[ord::get_db] findMaster $::env(CTS_LEAF_TRUNK_BUFFER)]
      set trunk [odb::dbInst_create $block $trunk_master clkbuf_bound_trunk_$index]
      set trunk_net [odb::dbNet_create $block clknet_bound_trunk_$index]
      $trunk_net setSigType CLOCK
      [$trunk findITerm A] connect $input
      [$trunk findITerm Y] connect $trunk_net
      $trunk setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
      $trunk setPlacementStatus PLACED
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $trunk_net
      set input $trunk_net
    }
    foreach group $groups {
      lassign [cts::centre $group] x y
      set x [expr {$x - [$master getWidth] / 2}]
      if {$first} {
        $buffer setLocation $x $y
        set first 0
        continue
      }
      set copy [odb::dbInst_create $block $master clkbuf_bound_$index]
      set output [odb::dbNet_create $block clknet_bound_$index]
      $output setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $output
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach sink $group {
        $sink disconnect
        $sink connect $output
      }
      lappend outputs [$output getName]
      incr index
    }
    puts [format "cts: leaf %s (%s, %d sinks, %.1f um box) at %.1f ps: %d groups, %s" [$net getName] \
      [$master getName] [llength $sinks] [expr {double([cts::span $sinks]) / [$block getDbUnitsPerMicron]}] \
      $slew [llength $groups] [join $outputs " "]]
  }
  puts "cts: $index leaf buffers added for the leaf slew bound"
  # The tree stage's own model again, for everything that follows
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- leaf balance
# Arrival at SS of the clk flops, read with the platform's clock wire model,
# which is the model that the leaf slew bound reads and which foretold the
# global route's spread of trial t1 (159.6 ps against 159.7 ps). In run
# be-15's tree the ungated leaves of the register tree arrived about 45 ps
# before the gated flops' mean and made the early end of a 169 ps spread,
# and leaves on long input nets made its late end. A leaf whose flops' mean
# arrival lies more than early_ps before the mean of all clk flops gets a
# delay buffer in front of its leaf buffer, beside it; leaves more than
# late_ps after the mean are counted. In trial t2 such a leaf hung one level
# up the tree, on the input net of the buffer that drove it, came out later
# still: the longer net of the level above cost more than the buffer saved
# (latest flop 572 ps, then 607, 653 and 739 ps after three rounds). The
# leaves are measured again after each round, for at most rounds rounds.
proc cts::balance_leaves {block root rounds early_ps late_ps delay_master} {
  set master [[ord::get_db] findMaster $delay_master]
  set index 0
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    lassign [cts::arrivals] arrivals mean
    set flop_times {}
    dict for {iterm time} $arrivals {
      if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend flop_times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
    set low  [tcl::mathfunc::min {*}$flop_times]
    set high [tcl::mathfunc::max {*}$flop_times]
    if {$round > $rounds} {
      puts [format "cts: balance after %d rounds: flops at SS %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
        $rounds [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$mean * 1e12}] [expr {($high - $low) * 1e12}]]
      break
    }
    set early 0
    set late 0
    foreach leaf [cts::leaf_nets [list $root]] {
      lassign $leaf net source sinks
      set times {}
      foreach sink $sinks {
        if {[dict exists $arrivals $sink]
            && [regexp {^(SDFH|DFF)} [[[$sink getInst] getMaster] getName]]} {
          lappend times [dict get $arrivals $sink]
        }
      }
      if {![llength $times]} continue
      set offset [expr {([tcl::mathop::+ {*}$times] / [llength $times] - $mean) * 1e12}]
      set buffer [$source getInst]
      if {$offset < -$early_ps} {
        set input [[$buffer findITerm A] getNet]
        set delay [odb::dbInst_create $block $master clkbuf_balance_$index]
        set output [odb::dbNet_create $block clknet_balance_$index]
        $output setSigType CLOCK
        [$delay findITerm A] connect $input
        [$delay findITerm Y] connect $output
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $output
        lassign [$buffer getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        incr index
        incr early
      } elseif {$offset > $late_ps} {
        incr late
      }
    }
    puts [format "cts: balance round %d: flops at SS %.1f to %.1f ps, mean %.1f ps, spread %.1f ps; %d early leaves delayed, %d leaves late" \
      $round [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$mean * 1e12}] [expr {($high - $low) * 1e12}] $early $late]
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
