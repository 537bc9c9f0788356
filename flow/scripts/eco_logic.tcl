# ----------------------------------------------------------------------------
# eco_logic.tcl  Netlist queries and edits for the parity ECO
# ----------------------------------------------------------------------------

namespace eval eco {
  variable block [ord::get_db_block]
  variable registers [dict create]
  variable count 0
  variable new_cells {}
  variable old_nets {}
  variable report stdout
}

# ---------------------------------------------------------------- objects
# Registers are found by their RTL name, which synthesis keeps in front of
# the cell type that it appends (u_issue.seq_idle$_SDFF_PN0_). The
# database keeps the brackets of a bus escaped, so names are compared
# without the backslashes.
proc eco::index_registers {} {
  variable block
  variable registers
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> name]} {
      dict lappend registers [string map {\\ {}} $name] $inst
    }
  }
}

proc eco::register {name} {
  variable registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "eco: no single register $name"
  }
  return [lindex [dict get $registers $name] 0]
}

# The first of the names that a register has, for one that synthesis may
# name after any of the signals that it drives.
proc eco::first {names} {
  variable registers
  foreach name $names {
    if {[dict exists $registers $name]} {
      return $name
    }
  }
  error "eco: none of the registers $names"
}

proc eco::instance {name} {
  variable block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco::qn {name} {
  return [[[eco::register $name] findITerm QN] getNet]
}

proc eco::iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco::net {name} {
  variable block
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco::key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Registers, clock gates, latches, macros and ties end a cone.
proc eco::stops {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} [$master getName]]
}

proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco::output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    error "eco: [$inst getName] has [llength $outputs] outputs"
  }
  return [lindex $outputs 0]
}

proc eco::inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# ---------------------------------------------------------------- cones
proc eco::fanin {nets} {
  set cone [dict create]
  set seen [dict create]
  set stack $nets
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set iterm [eco::driver $net]
    if {$iterm eq ""} continue
    set inst [$iterm getInst]
    if {[eco::stops $inst]} continue
    dict set cone $inst 1
    foreach input [eco::inputs $inst] {
      lappend stack [$input getNet]
    }
  }
  return $cone
}

proc eco::fanout {net} {
  set cone [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[eco::stops $inst] || [dict exists $cone $inst]} continue
      dict set cone $inst 1
      lappend stack [[eco::output $inst] getNet]
    }
  }
  return $cone
}

# Register, clock gate and macro input pins that a net reaches.
proc eco::endpoints {net} {
  set result {}
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[eco::stops $inst]} {
        lappend result $iterm
      } else {
        lappend stack [[eco::output $inst] getNet]
      }
    }
  }
  return $result
}

# ---------------------------------------------------------------- edits
proc eco::connect {iterm net} {
  variable old_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
  }
  $iterm disconnect
  $iterm connect $net
}

# A new gate, placed later beside the cells that it connects. Its inputs
# are given as a list of pins and nets, and its output net is returned.
proc eco::gate {master_name connections} {
  variable block
  variable count
  variable new_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  incr count
  set inst [odb::dbInst_create $block $master eco_parity_$count]
  set net [odb::dbNet_create $block eco_parity_net_$count]
  [eco::output $inst] connect $net
  foreach {pin input} $connections {
    [eco::iterm $inst $pin] connect $input
  }
  lappend new_cells $inst
  return $net
}

proc eco::tie {level} {
  set master [expr {$level ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  return [eco::gate $master {}]
}

# A gate between a pin and its net, the old net on the given input.
proc eco::insert {iterm master_name pin connections} {
  set net [eco::gate $master_name [concat [list $pin [$iterm getNet]] $connections]]
  eco::connect $iterm $net
  return $net
}

proc eco::buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Within the fan-in of the given endpoint pins, every gate that reads net
# source reads net replacement instead. A gate that also serves other
# endpoints is copied for these, so that the rest of the logic keeps the
# source. Copies of buffers are left out and their input net used.
proc eco::substitute {label source replacement endpoints} {
  variable new_cells
  variable report
  set targets [dict create]
  set nets {}
  foreach iterm $endpoints {
    dict set targets [eco::key $iterm] 1
    lappend nets [$iterm getNet]
  }
  set cone [eco::fanin $nets]
  set affected [dict create]
  dict for {inst unused} [eco::fanout $source] {
    if {[dict exists $cone $inst]} {
      dict set affected $inst 1
    }
  }

  # Gates that reach other endpoints
  set shared [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    dict for {inst unused} $affected {
      if {[dict exists $shared $inst]} continue
      foreach iterm [[[eco::output $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $affected $load]} {
          set outside [dict exists $shared $load]
        } else {
          set outside [expr {![dict exists $targets [eco::key $iterm]]}]
        }
        if {$outside} {
          dict set shared $inst 1
          set changed 1
          break
        }
      }
    }
  }

  # Copies of shared gates
  set copies [dict create]
  set order [dict keys $shared]
  while {[llength $order]} {
    set pending {}
    foreach inst $order {
      set ready 1
      set connections {}
      foreach input [eco::inputs $inst] {
        set net [$input getNet]
        set driver [expr {$net eq "NULL" ? "" : [eco::driver $net]}]
        if {$net eq $source} {
          set net $replacement
        } elseif {$driver ne "" && [dict exists $shared [$driver getInst]]} {
          if {![dict exists $copies [$driver getInst]]} {
            set ready 0
            break
          }
          set net [dict get $copies [$driver getInst]]
        }
        lappend connections [[$input getMTerm] getName] $net
      }
      if {!$ready} {
        lappend pending $inst
      } elseif {[eco::buffer $inst]} {
        dict set copies $inst [lindex $connections 1]
      } else {
        dict set copies $inst [eco::gate [[$inst getMaster] getName] $connections]
      }
    }
    if {[llength $pending] == [llength $order]} {
      error "eco: $label: loop among shared gates"
    }
    set order $pending
  }

  # Pins of private gates and endpoints
  set moved 0
  set sinks {}
  dict for {inst unused} $affected {
    if {![dict exists $shared $inst]} {
      lappend sinks {*}[eco::inputs $inst]
    }
  }
  lappend sinks {*}$endpoints
  foreach iterm $sinks {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [eco::driver $net]
    if {$net eq $source} {
      eco::connect $iterm $replacement
      incr moved
    } elseif {$driver ne "" && [dict exists $copies [$driver getInst]]} {
      eco::connect $iterm [dict get $copies [$driver getInst]]
      incr moved
    }
  }
  if {$moved == 0} {
    error "eco: $label: no pin in the cone reads [$source getName]"
  }
  set cells 0
  dict for {inst unused} $shared {
    if {![eco::buffer $inst]} {
      incr cells
    }
  }
  set line [format "%-34s %4d gates in the cone, %3d copied, %3d pins moved" $label \
    [dict size $affected] $cells $moved]
  puts "eco: $line"
  puts $report "substitute  $line"
}

# Gates left without a load by the edits are removed, back through their
# inputs. Spares and other dont_touch cells stay.
proc eco::sweep {} {
  variable old_nets
  variable block
  set removed {}
  set stack [lsort -unique $old_nets]
  while {[llength $stack]} {
    set net [$block findNet [lindex $stack end]]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    set driver [eco::driver $net]
    if {$driver eq ""} {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    if {[eco::stops $inst] || [$inst isDoNotTouch]} continue
    foreach input [eco::inputs $inst] {
      if {[$input getNet] ne "NULL"} {
        lappend stack [[$input getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return $removed
}

# ---------------------------------------------------------------- placement
# A new cell goes to the middle of the cells that it connects.
proc eco::settle {cells} {
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $cells {
      set x 0
      set y 0
      set number 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
          set box [$cell getBBox]
          incr x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr number
        }
      }
      if {$number} {
        $inst setLocation [expr {$x / $number}] [expr {$y / $number}]
        $inst setPlacementStatus PLACED
      }
    }
  }
}

# Spare gates: set by spare_cells.tcl, inputs on a tie net and output open.
proc eco::spares {} {
  variable block
  set result {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} continue
    if {[[eco::output $inst] getNet] eq "NULL"} {
      lappend result $inst
    }
  }
  return $result
}

# Each new gate takes the nearest free spare of its master within reach.
proc eco::use_spares {reach} {
  variable new_cells
  set free [eco::spares]
  set used {}
  set kept {}
  foreach inst $new_cells {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance $reach
    foreach spare $free {
      if {[$spare getMaster] ne $master} continue
      lassign [$spare getLocation] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance <= $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend kept $inst
      continue
    }
    set free [lsearch -all -inline -not -exact $free $best]
    $best setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set spare_iterm [$best findITerm [[$iterm getMTerm] getName]]
      $spare_iterm disconnect
      $iterm disconnect
      $spare_iterm connect $net
    }
    $best setDoNotTouch 1
    lappend used [list [$best getName] [$master getName] $best_distance [$inst getName]]
    odb::dbInst_destroy $inst
  }
  set new_cells $kept
  return $used
}

# ---------------------------------------------------------------- timing of the new cells
# Every cell that the ECO makes is named eco_parity_N by eco::gate. Spares
# and frozen cells are never sized.
proc eco::is_new {name} {
  return [string match eco_parity_* $name]
}

# The gate counter, past the highest number in the database, so that a
# later session names its cells apart from the earlier ones.
proc eco::resume_count {} {
  variable block
  variable count
  foreach inst [$block getInsts] {
    if {[regexp {^eco_parity_(\d+)$} [$inst getName] all number] && $number > $count} {
      set count $number
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^eco_parity_net_(\d+)} [$net getName] all number] && $number > $count} {
      set count $number
    }
  }
}

proc eco::function {master} {
  return [regsub {x[0-9]+[0-9pf]*_ASAP7_75t_(R|L|SL)$} $master ""]
}

# Masters by function, without the platform's dont-use sizes.
proc eco::functions {} {
  set functions [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {_ASAP7_75t_(R|L|SL)$} $name] || [string match *xp* $name]
          || [string match *x1p* $name]} continue
      dict lappend functions [eco::function $name] $name
    }
  }
  return $functions
}

proc eco::worst_slack {pins property} {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc eco::hold_at {instance} {
  return [eco::worst_slack [get_pins -of_objects $instance -filter "direction == output"] slack_min]
}

proc eco::setup_at {instance} {
  return [eco::worst_slack [get_pins -of_objects $instance] slack_max]
}

# Cells of a path that the given command accepts, with the delay of their
# stage, slowest first.
proc eco::path_stages {path accept} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set instance [get_cells -of_objects $pin]
      if {[{*}$accept $instance]} {
        lappend cells [list $instance [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $cells]
}

proc eco::is_new_instance {instance} {
  return [eco::is_new [[sta::sta_to_db_inst $instance] getName]]
}

# New cells of a path, with the delay of their stage, slowest first.
proc eco::new_on_path {path} {
  return [eco::path_stages $path eco::is_new_instance]
}

# Each new cell on the worst path of an endpoint below setup_margin at SS
# takes the master of its function (any drive, any Vt) that gives that
# endpoint most slack, unless the hold slack at its output falls below
# hold_margin and below its own. Two rounds; returns the cells resized.
proc eco::size {setup_margin hold_margin} {
  variable report
  set functions [eco::functions]
  set resized {}
  for {set round 1} {$round <= 2} {incr round} {
    set tried [dict create]
    while {1} {
      set chosen ""
      foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
          -endpoint_path_count 1 -slack_max $setup_margin] {
        foreach cell [eco::new_on_path $path] {
          if {![dict exists $tried [[sta::sta_to_db_inst [lindex $cell 0]] getName]]} {
            set chosen [list $path [lindex $cell 0]]
            break
          }
        }
        if {$chosen ne ""} break
      }
      if {$chosen eq ""} break
      lassign $chosen path instance
      set name [[sta::sta_to_db_inst $instance] getName]
      dict set tried $name 1
      set endpoint [get_property $path endpoint]
      set old [get_property $instance ref_name]
      set best $old
      set best_slack [get_property $endpoint slack_max]
      set start_slack $best_slack
      set hold_before [eco::hold_at $instance]
      foreach master [dict get $functions [eco::function $old]] {
        if {$master eq $old} continue
        replace_cell $instance $master
        set slack [get_property $endpoint slack_max]
        set hold [eco::hold_at $instance]
        set hold_kept [expr {$hold eq "INF" || $hold >= $hold_margin
                             || ($hold_before ne "INF" && $hold >= $hold_before)}]
        if {$slack > $best_slack + 0.1 && $hold_kept} {
          set best $master
          set best_slack $slack
        }
      }
      replace_cell $instance $best
      if {$best ne $old} {
        lappend resized $name
        puts [format "eco: %s %s -> %s, %s %.1f -> %.1f ps" $name $old $best \
          [get_full_name $endpoint] $start_slack $best_slack]
        puts $report "resized  $name  $old  $best"
      }
    }
  }
  puts "eco: [llength [lsort -unique $resized]] new cells resized"
  return [lsort -unique $resized]
}

# The new gates load frozen nets, and a frozen path through such a net
# slows: on be-9's copy u_issue.scope_q[0] drove 13.9 fF with the address
# hunk's gates, and two miss-queue paths through it failed by 23.2 and
# 15.0 ps at SS with no new cell on them. On the worst path of each endpoint
# below setup_margin at SS, every frozen net that also feeds new cells off
# the path gets one new buffer ahead of those cells, so that the path sees
# the buffer's input alone. Returns the buffers made.
proc eco::isolate {setup_margin cell} {
  variable block
  variable report
  set made {}
  set done [dict create]
  set targets [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $setup_margin] {
    set on_path [dict create]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        set iterm [sta::sta_to_db_pin $pin]
        dict set on_path "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
      }
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[eco::is_new [$driver getName]]} continue
      set net [[$driver findITerm [get_property $pin lib_pin_name]] getNet]
      if {$net eq "NULL" || [dict exists $targets [$net getName]]} continue
      set loads {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![eco::is_new [$inst getName]]} continue
        if {[dict exists $on_path "[$inst getName]/[[$iterm getMTerm] getName]"]} continue
        lappend loads [list [$inst getName] [[$iterm getMTerm] getName]]
      }
      if {[llength $loads]} {
        dict set targets [$net getName] [list $loads [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      }
    }
  }
  dict for {name entry} $targets {
    lassign $entry loads endpoint slack
    set net [$block findNet $name]
    set output [eco::gate $cell [list A $net]]
    set buffer [[eco::driver $output] getInst]
    foreach load $loads {
      lassign $load inst pin
      eco::connect [[$block findInst $inst] findITerm $pin] $output
    }
    lappend made $buffer
    puts [format "eco: buffer %s ahead of %d new cells on %s, %s %.1f ps" [$buffer getName] \
      [llength $loads] $name $endpoint $slack]
    puts $report "isolation buffer  [$buffer getName]  $name  [llength $loads] loads"
  }
  eco::settle $made
  puts "eco: [llength $made] buffers isolate frozen nets from new cells"
  return $made
}

# Pins over their max slew limit, from the checker's report: a list of
# {pin limit slew}. The count must match the timer's own count of
# violations, or the report was not read whole and the step stops.
proc eco::slew_violations {} {
  set file $::env(OBJECTS_DIR)/eco_slew_violations.txt
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators -digits 3
  sta::redirect_file_end
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line all pin limit slew]} {
      lappend found [list $pin $limit $slew]
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: slew report line not read: $line"
    }
  }
  if {[llength $found] != [sta::max_slew_violation_count]} {
    error "eco: [llength $found] slew violations read, the timer counts [sta::max_slew_violation_count]"
  }
  return $found
}

# Slew violations on the given net, as a count of its pins in the list.
proc eco::net_slew_count {name} {
  set count 0
  foreach entry [eco::slew_violations] {
    set iterm [sta::sta_to_db_pin [get_pins [lindex $entry 0]]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $name} {
      incr count
    }
  }
  return $count
}

# The new gates load frozen nets, and some of them lie far from the frozen
# driver: on be-18's ECO database 86 pins at SS were over the 320 ps limit,
# on six nets. Three were enables of park clock gates that also fed one new
# gate about 90 um away, one a flop's output with 22 new loads, and two the
# outputs of new NAND3x1 gates with 32 new loads each. Each net with a pin
# over its limit is repaired where the ECO can act:
#  - driven by a new cell: the cell takes the master of its function that
#    leaves fewest violations on the net, the smallest of those;
#  - driven by a frozen cell or a spare and loading new cells: those loads
#    go behind one new buffer of the given master, placed among its pins.
# A net with neither is reported and left. Returns the cells changed.
proc eco::repair_slew {cell} {
  variable block
  variable report
  set nets [dict create]
  foreach entry [eco::slew_violations] {
    set iterm [sta::sta_to_db_pin [get_pins [lindex $entry 0]]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getNet] getName] 1
  }
  set functions [eco::functions]
  set changed {}
  set buffers {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver [eco::driver $net]
    set before [eco::net_slew_count $name]
    if {$driver ne "" && [eco::is_new [[$driver getInst] getName]]} {
      set inst [$driver getInst]
      set instance [get_cells [$inst getName]]
      set old [[$inst getMaster] getName]
      set best $old
      set best_count $before
      set best_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      foreach master [dict get $functions [eco::function $old]] {
        if {$master eq $old} continue
        replace_cell $instance $master
        set count [eco::net_slew_count $name]
        set db_master [[ord::get_db] findMaster $master]
        set area [expr {[$db_master getWidth] * [$db_master getHeight]}]
        if {$count < $best_count || ($count == $best_count && $count < $before && $area < $best_area)} {
          set best $master
          set best_count $count
          set best_area $area
        }
      }
      replace_cell $instance $best
      if {$best ne $old} {
        lappend changed [$inst getName]
        puts "eco: slew on $name, [$inst getName] $old -> $best, $before -> $best_count pins over the limit"
        puts $report "slew resized  [$inst getName]  $old  $best"
      } else {
        puts "eco: slew on $name, no master of [$inst getName] does better than $before pins"
      }
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [eco::is_new [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      puts "eco: slew on $name, $before pins over the limit, frozen driver and no new load: left"
      puts $report "slew left  $name  $before pins"
      continue
    }
    set output [eco::gate $cell [list A $net]]
    set buffer [[eco::driver $output] getInst]
    foreach iterm $loads {
      eco::connect $iterm $output
    }
    eco::settle [list $buffer]
    lappend buffers $buffer
    lappend changed [$buffer getName]
    puts "eco: slew on $name, buffer [$buffer getName] ahead of [llength $loads] new cells, $before pins over the limit before"
    puts $report "slew buffer  [$buffer getName]  $name  [llength $loads] loads"
  }
  puts "eco: [llength $changed] cells changed for slew, [sta::max_slew_violation_count] pins over the limit"
  return $changed
}

# ---------------------------------------------------------------- setup by Vt swaps
# R, L and SL flavours of a cell share one footprint, so a swap keeps every
# wire and needs no route, and the frozen database check allows it. The
# ECO's gates on spares keep the spare's flavour (spare_4_13's OR2 in RVT
# on be-18's path to u_way4k_0.inv_match, -51.2 ps at SS), and eco::size
# only resizes the gates that the ECO made. On the worst path of each
# endpoint below setup_margin at SS, combinational cells of any origin
# (new, spare or frozen; no clock cell and no register) go to SL one at a
# time, slowest stage first, and a swap stays only if the endpoint gains,
# hold at the cell's outputs stays at hold_margin or above its own, and the
# slew violations do not grow. dont_touch is lifted for a spare's swap
# alone. Returns the swaps as {cell old new}.
proc eco::swappable {instance} {
  set inst [sta::sta_to_db_inst $instance]
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {![$master isSequential] && ![regexp {^ICG} [$master getName]]
                && [regexp {_ASAP7_75t_(R|L)$} [$master getName]]}]
}

proc eco::swap_cells {path} {
  return [eco::path_stages $path eco::swappable]
}

# The worst path of an endpoint below the margin that is not in stuck.
proc eco::next_path {delay scene margin stuck} {
  foreach candidate [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    if {![dict exists $stuck [get_full_name [get_property $candidate endpoint]]]} {
      return $candidate
    }
  }
  return ""
}

proc eco::swap_setup {setup_margin hold_margin} {
  variable report
  set slew_violations [sta::max_slew_violation_count]
  set swapped {}
  set tried [dict create]
  set stuck [dict create]
  while {1} {
    set path [eco::next_path max slow $setup_margin $stuck]
    if {$path eq ""} break
    set endpoint [get_property $path endpoint]
    set gained 0
    foreach cell [eco::swap_cells $path] {
      set instance [lindex $cell 0]
      set inst [sta::sta_to_db_inst $instance]
      set name [$inst getName]
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set old [[$inst getMaster] getName]
      set new "[regsub {_ASAP7_75t_(R|L)$} $old {}]_ASAP7_75t_SL"
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set setup_before [get_property $endpoint slack_max]
      set hold_before [eco::hold_at $instance]
      replace_cell $instance $new
      set setup_after [get_property $endpoint slack_max]
      set hold_after [eco::hold_at $instance]
      set hold_kept [expr {$hold_after eq "INF" || $hold_after >= $hold_margin
                           || ($hold_before ne "INF" && $hold_after >= $hold_before)}]
      if {$setup_after > $setup_before + 0.1 && $hold_kept
          && [sta::max_slew_violation_count] <= $slew_violations} {
        $inst setDoNotTouch $touch
        lappend swapped [list $name $old $new]
        puts [format "eco: %s %s -> %s, %s %.1f -> %.1f ps" $name $old $new \
          [get_full_name $endpoint] $setup_before $setup_after]
        puts $report "setup swap  $name  $old  $new"
        set gained 1
        break
      }
      replace_cell $instance $old
      $inst setDoNotTouch $touch
    }
    if {!$gained} {
      dict set stuck [get_full_name $endpoint] 1
      puts [format "eco: no swap left on the path to %s, %.1f ps" [get_full_name $endpoint] \
        [get_property $endpoint slack_max]]
    }
  }
  puts "eco: [llength $swapped] cells swapped to SL, [dict size $stuck] endpoints left short"
  return $swapped
}

# ---------------------------------------------------------------- hold by Vt swaps
# After a whole route every frozen path has new wires, and the hold buffers
# below serve only paths through new cells. Each endpoint at FF below
# hold_margin therefore has the cells of its worst path, then its capturing
# register, go one flavour slower (SL to L, L to R), one at a time, clock
# cells and dont_touch cells aside. A swap stays only if the endpoint gains,
# the setup slack at the cell's pins at SS stays at setup_margin or at its
# own, and the slew violations do not grow. The SPEF is read again after
# each swap, since a swap leaves the delays of the nets it touched wrong in
# the session. Returns the cells swapped.
proc eco::slower {instance} {
  set inst [sta::sta_to_db_inst $instance]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {_ASAP7_75t_(SL|L)$} $master]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  if {[regexp {^ICG} $master]} {
    return ""
  }
  if {[regexp {_SL$} $master]} {
    return [regsub {_SL$} $master _L]
  }
  return [regsub {_L$} $master _R]
}

proc eco::endpoint_hold {endpoint} {
  set worst INF
  foreach path [find_timing_paths -path_delay min -scenes fast -to $endpoint -group_path_count 1 \
      -endpoint_path_count 1] {
    set worst [get_property $path slack]
  }
  return $worst
}

proc eco::swap_hold {setup_margin hold_margin spef} {
  variable report
  set swapped {}
  set tried [dict create]
  set stuck [dict create]
  while {1} {
    set path [eco::next_path min fast $hold_margin $stuck]
    if {$path eq ""} break
    set endpoint [get_property $path endpoint]
    set candidates {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend candidates [get_cells -of_objects $pin]
      }
    }
    if {![get_property $endpoint is_port]} {
      lappend candidates [get_cells -of_objects $endpoint]
    }
    set gained 0
    foreach instance $candidates {
      set name [get_full_name $instance]
      set new [eco::slower $instance]
      if {$new eq "" || [dict exists $tried $name]} continue
      dict set tried $name 1
      set inst [sta::sta_to_db_inst $instance]
      set old [[$inst getMaster] getName]
      set hold_before [eco::endpoint_hold $endpoint]
      set setup_before [eco::setup_at $instance]
      set slews [sta::max_slew_violation_count]
      replace_cell $instance $new
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
      }
      set hold_after [eco::endpoint_hold $endpoint]
      set setup_after [eco::setup_at $instance]
      set setup_kept [expr {$setup_after eq "INF" || $setup_after >= $setup_margin
                            || ($setup_before ne "INF" && $setup_after >= $setup_before)}]
      if {$hold_after > $hold_before + 0.1 && $setup_kept && [sta::max_slew_violation_count] <= $slews} {
        lappend swapped [list $name $old $new]
        puts [format "eco: %s %s -> %s, %s hold %.1f -> %.1f ps" $name $old $new \
          [get_full_name $endpoint] $hold_before $hold_after]
        puts $report "hold swap  $name  $old  $new"
        set gained 1
        break
      }
      replace_cell $instance $old
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
      }
    }
    if {!$gained} {
      dict set stuck [get_full_name $endpoint] 1
      puts [format "eco: no slower flavour left on the path to %s, hold %.1f ps" \
        [get_full_name $endpoint] [eco::endpoint_hold $endpoint]]
    }
  }
  puts "eco: [llength $swapped] cells swapped to a slower flavour for hold, [dict size $stuck] endpoints left below the margin"
  return $swapped
}

# Each hold endpoint at FF below hold_margin whose worst path passes a new
# cell gets a buffer ahead of that cell's input on the path, one a round,
# with the script refresh run after each round. The buffers are made as the
# other new gates (insert_buffer stops on EST-0104 in these sessions).
# Returns the buffers made.
proc eco::hold_buffers {hold_margin cell rounds refresh} {
  variable block
  variable report
  set made {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set targets [dict create]
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $hold_margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[eco::is_new [$inst getName]] && [[$inst getMaster] getName] ne $cell} {
          set target [list [$inst getName] [get_property $pin lib_pin_name]]
          if {![dict exists $targets $target]} {
            dict set targets $target [list [get_full_name [get_property $path endpoint]] \
              [get_property $path slack]]
          }
          break
        }
      }
    }
    if {[dict size $targets] == 0} break
    set buffers {}
    dict for {target entry} $targets {
      lassign $target name pin
      lassign $entry endpoint hold_slack
      set iterm [[$block findInst $name] findITerm $pin]
      set net [eco::insert $iterm $cell A {}]
      set buffer [[eco::driver $net] getInst]
      lappend buffers $buffer
      puts [format "eco: hold buffer %s ahead of %s/%s, %s hold %.1f ps before" [$buffer getName] \
        $name $pin $endpoint $hold_slack]
      puts $report "hold buffer  [$buffer getName]  $name/$pin"
    }
    eco::settle $buffers
    eval $refresh
    set made [concat $made $buffers]
  }
  puts "eco: [llength $made] hold buffers ahead of new cells"
  return $made
}

# ---------------------------------------------------------------- nets routed again
# Each given net (a dict of name and net) loses its wires and gets guides
# from the incremental global route. That route, started in a session that
# has not routed globally, knows only the nets created while it runs: on
# be-9's database the 102 nets that the edits created got no guides, and of
# the nets of router violations routed again, those that had been held got
# none (the others kept the frozen run's guides). So each net is created
# again while the route runs, under its own name, with its signal type,
# rule and dont_touch, and takes every pin and port of the first, which is
# removed once the route has ended. dont_touch is lifted for the moves (a
# spare's tie net is among them). The route is started only here, after
# the edits: with it running, removed nets crashed it at its end
# (signal 11).
proc eco::reconnect {iterm net} {
  set inst [$iterm getInst]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $touch
}

proc eco::reroute {nets} {
  variable block
  global_route -start_incremental
  set replaced {}
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $net rename ${name}_replaced
    set copy [odb::dbNet_create $block $name]
    $copy setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $copy setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach iterm [$net getITerms] {
      eco::reconnect $iterm $copy
    }
    foreach bterm [$net getBTerms] {
      $bterm connect $copy
    }
    $copy setDoNotTouch $touch
    lappend replaced $net
  }
  global_route -end_incremental
  foreach net $replaced {
    odb::dbNet_destroy $net
  }

  # Every net routed again must have guides, or the detailed router leaves it.
  set unguided {}
  dict for {name net} $nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
  }
  if {[llength $unguided]} {
    error "eco: [llength $unguided] nets routed again have no guides: [lrange $unguided 0 9]"
  }
  puts "eco: [dict size $nets] nets routed again, each with new guides"
}

# ---------------------------------------------------------------- legalisation
# Only new cells move: every other placed cell is locked around detailed
# placement, and the step fails if one of them moved.
proc eco::legalise {} {
  variable block
  set locked {}
  foreach inst [$block getInsts] {
    if {[eco::is_new [$inst getName]]} {
      $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst [$inst getLocation] [$inst getOrient]]
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst location orient
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      error "eco: [$inst getName] moved in legalisation"
    }
  }
}

# The pins of a net, by instance and pin name, and ports, in order.
proc eco::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# ---------------------------------------------------------------- extraction
# extract_parasitics drops the router's patches from the wires it reads, so
# the written database is extracted in a session of its own, and its SPEF
# read at each corner here.
proc eco::extract_spef {database spef} {
  set script $::env(OBJECTS_DIR)/[file tail [file rootname $spef]]_extract.tcl
  set file [open $script w]
  puts $file "read_db $database"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Signal nets whose pins differ from a snapshot of eco::net_pins, or that
# are not in it, added to the dict nets, which is returned.
proc eco::changed_nets {net_pins nets} {
  variable block
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco::net_pins $net]} {
      dict set nets $name $net
    }
  }
  return $nets
}
