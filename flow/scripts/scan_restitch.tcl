# ----------------------------------------------------------------------------
# scan_restitch.tcl  Scan chains reordered by clock tree leaf after the tree
# ----------------------------------------------------------------------------
# Sourced by cts_post.tcl once the tree is built, before repair. The chains
# were stitched after placement (scan_stitch.tcl), grouped by clock gate but
# ordered by location, before any leaf existed. In run be-15's global route
# 775 scan inputs needed hold buffers (1,061 of them) on paths whose launch
# and capture flops share only a branch above their leaves, where the derates
# on the non-common clock path add about 23 ps and the skew about 21 ps to the
# hold requirement. Here each chain keeps its flops and its segments of one
# clock gate, in the same order; inside a segment the flops are taken leaf by
# leaf, the leaves in nearest-neighbour order from where the segment is
# entered, and the flops of a leaf in nearest-neighbour order. The cfg_clk
# part of chain 0 and its lockup latch are left as stitched, and each chain's
# last flop stays last, so the rule that no chain ends on a synchronizer's
# first stage holds as before. The chain report (SCAN_CHAIN_REPORT) is
# written again. A repair buffer left with no load on an old scan net is
# removed.

namespace eval restitch {
  variable pruned 0
  variable block [ord::get_db_block]
  variable dbu   [[ord::get_db_block] getDbUnitsPerMicron]
}

proc restitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock gate above a flop, through clock buffers, or "" for none
proc restitch::gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set master [[[$source getInst] getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return [[$source getInst] getName]
    }
    if {![regexp {^BUF} $master]} {
      return ""
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return ""
}

proc restitch::location {inst} {
  variable dbu
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Nearest-neighbour order of a list of {x y item} from a point
proc restitch::nearest {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    lassign $item x y
    set items [lreplace $items $best $best]
  }
  return $order
}

# A segment's flops, leaf by leaf, entered from x y
proc restitch::order_segment {flops x y} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
      lassign [location $flop] fx fy
      set sum_x [expr {$sum_x + $fx}]
      set sum_y [expr {$sum_y + $fy}]
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $leaf]
  }
  set order {}
  foreach centre [nearest $centres $x $y] {
    set items [lmap flop [dict get $leaves [lindex $centre 2]] {list {*}[location $flop] $flop}]
    foreach item [nearest $items $x $y] {
      lappend order [lindex $item 2]
      lassign $item x y
    }
  }
  return $order
}

# Removes a buffer that drives nothing, and any buffer before it that then
# drives nothing
proc restitch::prune {net} {
  variable block
  variable pruned
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      return 0
    }
    set source [driver $net]
    if {$source eq "" || ![regexp {^(BUF|INV)} [[[$source getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$source getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr pruned
    set net $input
  }
}

proc restitch::run {report_file} {
  variable block
  variable pruned
  set pruned 0
  set header {}
  set trailer {}
  set chains {}
  set file [open $report_file r]
  while {[gets $file line] >= 0} {
    if {[regexp {^#} $line]} {
      lappend header $line
    } elseif {[regexp {^(\d+)\s+(\d+)\s+(\S+)\s} $line -> chain index name]} {
      dict lappend chains $chain $name
    } elseif {[string trim $line] ne ""} {
      lappend trailer $line
    }
  }
  close $file
  if {![dict size $chains]} {
    utl::error FLW 940 "scan restitch: no chain in $report_file"
  }

  set moved 0
  set total 0
  set new_chains {}
  dict for {chain names} $chains {
    set insts [lmap name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 941 "scan restitch: chain $chain names $name, which the database lacks"
      }
      set inst
    }]
    # The part that is reordered: after the lockup latch in chain 0
    set lockup [lsearch -exact $names scan_lockup_cfg_to_clk]
    set fixed [lrange $insts 0 $lockup]
    set part [lrange $insts [expr {$lockup + 1}] end]
    set last [lindex $part end]
    set part [lrange $part 0 end-1]

    # Segments of one clock gate, in their order
    set segments {}
    set gate_now "-"
    foreach inst $part {
      set gate [gate_of $inst]
      if {$gate ne $gate_now} {
        lappend segments {}
        set gate_now $gate
      }
      lset segments end [concat [lindex $segments end] [list $inst]]
    }
    set order $fixed
    foreach segment $segments {
      set entry [expr {[llength $order] ? [lindex $order end] : [lindex $segment 0]}]
      lassign [location $entry] x y
      lappend order {*}[order_segment $segment $x $y]
    }
    lappend order $last
    if {[llength $order] != [llength $insts]} {
      utl::error FLW 942 "scan restitch: chain $chain has [llength $order] elements after reordering, [llength $insts] before"
    }

    # Reconnect the reordered part's SI pins; the first keeps the net that
    # feeds it now
    set first [expr {$lockup + 1}]
    set previous [[[lindex $insts $first] findITerm SI] getNet]
    set old_nets {}
    for {set index $first} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      if {$inst ne [lindex $insts $index]} {
        incr moved
      }
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne $previous} {
        $si disconnect
        $si connect $previous
        if {$old ne "NULL"} {
          lappend old_nets $old
        }
      }
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        utl::error FLW 943 "scan restitch: [$inst getName] has no QN net"
      }
    }
    foreach net [lsort -unique $old_nets] {
      prune $net
    }
    incr total [llength $order]
    dict set new_chains $chain $order
  }

  # The chain report again, in the stitching step's format
  set file [open $report_file w]
  foreach line $header {
    puts $file $line
  }
  dict for {chain order} $new_chains {
    set inversions 0
    set index 0
    foreach inst $order {
      set master [[$inst getMaster] getName]
      if {[regexp {^DLL} $master]} {
        set clock cfg_clk
      } else {
        incr inversions
        set clock [restitch::clock_port [[$inst findITerm CLK] getNet]]
      }
      lassign [location $inst] x y
      puts $file [format "%-10s %-5d %-50s %-22s %-8s %-8d %9.3f %9.3f" $chain $index \
        [$inst getName] $master $clock [expr {$inversions % 2}] $x $y]
      incr index
    }
  }
  foreach line $trailer {
    puts $file $line
  }
  close $file
  puts "scan restitch: $total chain elements, $moved moved, $pruned repair buffers removed, chains in $report_file"
}

# The clock port behind a clock net, through buffers and clock gates
proc restitch::clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
