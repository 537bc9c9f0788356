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
