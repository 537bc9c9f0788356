# ----------------------------------------------------------------------------
# stage_figures.tcl  Slack, cells and port-register skew of a stage
# ----------------------------------------------------------------------------
# Sourced by the stage hooks; the procedures live in the figures namespace,
# since ORFS sources hooks inside a procedure. Times are in ps.

namespace eval figures {}

# The clock arrival procedures come with the SDC's port budgets; a stage that
# reads the written SDC has not sourced them.
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# ---------------------------------------------------------------- cells and area
# Standard cells without taps, fill and decap; macros apart.
proc figures::cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $count $area $slvt]
}

# ---------------------------------------------------------------- port registers
# Registers that capture an input port or launch an output port, found by
# walking the netlist a few cells deep from each port, and named by their
# clock pin.
proc figures::is_register {master} {
  return [regexp {^(SDFH|DFF|DHL|DLL)} [$master getName]]
}

proc figures::port_registers {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    set seen {}
    for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [string match ICG* [$master getName]]} continue
          set output [$iterm isOutputSignal]
          if {[$bterm getIoType] eq "INPUT" && !$output} {
            if {[is_register $master]} {
              dict set names "[$inst getName]/CLK" 1
              continue
            }
            foreach pin [$inst getITerms] {
              if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend next [$pin getNet]
              }
            }
          } elseif {[$bterm getIoType] eq "OUTPUT" && $output} {
            if {[is_register $master]} {
              dict set names "[$inst getName]/CLK" 1
              continue
            }
            foreach pin [$inst getITerms] {
              if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend next [$pin getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $names]
}

# Largest distance of a port register's clock arrival from the mean of all
# the clock's registers, for each corner, as {corner ps ...}.
proc figures::port_skew {clock patterns} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    return {registers 0}
  }
  set sums {}
  set counts {}
  set by_name {}
  dict for {pin corners} [dict get $all $clock] {
    set name [string map {\\ ""} [sta::get_full_name $pin]]
    dict for {corner time} $corners {
      dict set by_name $name $corner $time
      dict incr counts $corner
      dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
    }
  }
  set result {}
  set registers [port_registers $patterns]
  dict set result registers [llength $registers]
  foreach name $registers {
    set name [string map {\\ ""} $name]
    if {![dict exists $by_name $name]} continue
    dict for {corner time} [dict get $by_name $name] {
      set mean [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
      set off [expr {abs($time - $mean) * 1e12}]
      if {![dict exists $result $corner] || $off > [dict get $result $corner]} {
        dict set result $corner $off
      }
    }
  }
  return $result
}

# ---------------------------------------------------------------- clock groups
# Clock arrival of flops, port registers and macros at each corner, as
# count, earliest, mean and latest, with the spread of each group.
proc figures::clock_groups {clock patterns} {
  set all [::clock_arrival::latencies {}]
  if {![dict exists $all $clock]} return
  set ports {}
  foreach name [port_registers $patterns] {
    dict set ports [string map {\\ ""} $name] 1
  }
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    set name [string map {\\ ""} [sta::get_full_name $pin]]
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      set group macros
    } elseif {[dict exists $ports $name]} {
      set group ports
    } else {
      set group flops
    }
    dict for {corner time} $corners {
      dict lappend times [list $corner $group] [expr {$time * 1e12}]
      if {$corner eq "slow" && $group ne "macros"} {
        lappend named [list [expr {$time * 1e12}] $name $pin]
      }
    }
  }
  foreach key [lsort [dict keys $times]] {
    lassign $key corner group
    set values [dict get $times $key]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "figures clock %s %-4s %-6s %6d pins  earliest %6.1f  mean %6.1f  latest %6.1f  spread %6.1f ps" \
      $clock $corner $group [llength $values] $low $mean $high [expr {$high - $low}]]
  }
  # The five earliest and latest registers at SS, with the driver of their
  # clock net
  if {[info exists named]} {
    set named [lsort -real -index 0 $named]
    foreach {label entries} [list earliest [lrange $named 0 4] latest [lrange $named end-4 end]] {
      foreach entry $entries {
        lassign $entry time name pin
        set iterm [sta::sta_to_db_pin $pin]
        set driver "?"
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} {
              set driver [[$pin getInst] getName]
            }
          }
        }
        puts [format "figures clock %s slow %-8s %6.1f ps  %s (clock from %s)" $clock $label $time $name $driver]
      }
    }
  }
}

# ---------------------------------------------------------------- paths
# The worst setup paths at SS and hold paths at FF, one an endpoint.
proc figures::paths {file} {
  set fields {slew cap input_pin fanout}
  report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 \
    -sort_by_slack -fields $fields -digits 1 > $file
  report_checks -path_delay min -scenes fast -group_path_count 30 -endpoint_path_count 1 \
    -sort_by_slack -fields $fields -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "figures: paths in $file"
}

# ---------------------------------------------------------------- report
proc figures::report {stage} {
  set setup_wns [sta::worst_slack -max -scene slow]
  set setup_tns [sta::total_negative_slack -max -scene slow]
  set hold_wns  [sta::worst_slack -min -scene fast]
  set hold_tns  [sta::total_negative_slack -min -scene fast]
  set slow_hold [sta::worst_slack -min -scene slow]
  set fast_setup [sta::worst_slack -max -scene fast]
  lassign [cells] count area slvt

  puts "figures $stage: setup WNS at SS      [format %9.1f $setup_wns] ps"
  puts "figures $stage: setup TNS at SS      [format %9.1f $setup_tns] ps"
  puts "figures $stage: setup WNS at FF      [format %9.1f $fast_setup] ps"
  puts "figures $stage: hold WNS at FF       [format %9.1f $hold_wns] ps"
  puts "figures $stage: hold TNS at FF       [format %9.1f $hold_tns] ps"
  puts "figures $stage: hold WNS at SS       [format %9.1f $slow_hold] ps"
  puts "figures $stage: cells                [format %9d $count]"
  puts "figures $stage: cell area            [format %9.1f $area] um2"
  puts "figures $stage: SLVT share           [format %9.1f [expr {100.0 * $slvt / $count}]] %"
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
  }
  puts "figures $stage: hold buffers         [format %9d $hold_buffers]"
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach {clock patterns} {clk {lsu_* tex_* mmu_*} cfg_clk {cfg_*}} {
      set skew [port_skew $clock $patterns]
      puts "figures $stage: port registers of $clock [format %12d [dict get $skew registers]]"
      dict for {corner off} [dict remove $skew registers] {
        puts "figures $stage: port-register skew of $clock at $corner [format %6.1f $off] ps from the mean"
      }
    }
    clock_groups clk {lsu_* tex_* mmu_*}
  }
}
