# ----------------------------------------------------------------------------
# route_picture.tcl  Geometry of the routed design for its picture
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set stream [open $::env(PICTURE_GEOMETRY) w]

proc box_line {stream kind name box} {
  puts $stream "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $stream "design [$block getName] [$block getDbUnitsPerMicron]"
box_line $stream die - [$block getDieArea]
box_line $stream core - [$block getCoreArea]

# Macros and standard cells
# Fillers, decaps and taps are left out, so that the shading shows logic.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $stream macro [$inst getName] [$inst getBBox]
  } elseif {[$master getType] eq "CORE"} {
    box_line $stream cell - [$inst getBBox]
  }
}

# Signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    box_line $stream pin [$bterm getName] [$pin getBBox]
  }
}

# Clock trees
# Each tree is walked from its port through every cell whose output net is a
# clock net (buffers, inverters and clock gates), and stops at flops and
# macros. Only nets that drive such a cell are drawn, from their routed wires.
proc wire_lines {stream root net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set previous [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {} && $previous ne $point} {
        puts $stream "tree_wire $root $previous $point"
      }
      set previous $point
    }
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set root [$bterm getName]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [$next getSigType] ne "CLOCK"} continue
        box_line $stream tree_cell $root [$inst getBBox]
        lappend pending $next
        set drives_tree 1
      }
    }
    if {$drives_tree} {
      wire_lines $stream $root $net
    }
  }
}

# ECO marks
# Spare gates come from the report of the ECO's netlist step, and new cells
# are those whose names the ECO's start database lacks. Fill, decaps and taps
# are left out, since the ECO places fill and decaps again under names of
# their own. Each new gate and buffer that the report names must be among
# the new cells found, so that a start database of another run fails.
set eco_report [expr {[info exists ::env(PICTURE_ECO_REPORT)] ? $::env(PICTURE_ECO_REPORT) : ""}]
set eco_start  [expr {[info exists ::env(PICTURE_ECO_START)] ? $::env(PICTURE_ECO_START) : ""}]
if {($eco_report eq "") != ($eco_start eq "")} {
  error "route_picture: PICTURE_ECO_REPORT and PICTURE_ECO_START must be given together"
}
if {$eco_report ne ""} {
  foreach path [list $eco_report $eco_start] {
    if {![file isfile $path] || ![file readable $path]} {
      error "route_picture: cannot read $path"
    }
  }

  set spares [dict create]
  set reported_new {}
  set file [open $eco_report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(new|hold buffer|isolation buffer)(\s|$)} $line]} {
      if {![regexp {^(?:new|hold buffer|isolation buffer)\s+(\S+)\s+\S} $line all name]} {
        error "route_picture: unparsed cell line in $eco_report: $line"
      }
      lappend reported_new $name
      continue
    }
    if {![regexp {^spare(\s|$)} $line]} continue
    if {![regexp {^spare\s+(\S+)\s+(\S+)\s+[0-9.]+ um from its place$} $line all name master]} {
      error "route_picture: unparsed spare line in $eco_report: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "route_picture: spare $name of $eco_report is not in the database"
    }
    # The ECO's setup and hold swaps may change a used spare's flavour.
    set flavourless {_ASAP7_75t_(R|L|SL)$}
    if {[regsub $flavourless [[$inst getMaster] getName] {}] ne [regsub $flavourless $master {}]} {
      error "route_picture: spare $name is [[$inst getMaster] getName] in the database, not $master"
    }
    if {[dict exists $spares $name]} {
      error "route_picture: spare $name is listed twice in $eco_report"
    }
    dict set spares $name 1
    box_line $stream spare $name [$inst getBBox]
  }
  close $file

  # The start database is read into a database of its own, for its instance
  # names alone, and freed at once.
  set start [odb::dbDatabase_create]
  odb::read_db $start $eco_start
  set start_block [[$start getChip] getBlock]
  if {[$start_block getName] ne [$block getName]} {
    error "route_picture: $eco_start holds [$start_block getName], not [$block getName]"
  }
  set start_names [dict create]
  foreach inst [$start_block getInsts] {
    dict set start_names [$inst getName] 1
  }
  odb::dbDatabase_destroy $start

  set new_cells [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} continue
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    box_line $stream new [$inst getName] [$inst getBBox]
    dict set new_cells [$inst getName] 1
  }
  if {[dict size $spares] + [dict size $new_cells] == 0} {
    error "route_picture: no spare in $eco_report and no cell that $eco_start lacks"
  }
  foreach name $reported_new {
    if {![dict exists $new_cells $name]} {
      error "route_picture: new cell $name of $eco_report is not a cell that $eco_start lacks"
    }
  }
  puts "route_picture: [dict size $spares] spare gates used, [dict size $new_cells] new cells"
}
close $stream
