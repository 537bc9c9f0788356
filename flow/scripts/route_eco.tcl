# ----------------------------------------------------------------------------
# route_eco.tcl  Timing repair on the routed database, as a stage of its own
# ----------------------------------------------------------------------------
# The last setup and hold misses show only with extracted parasitics, so they
# are repaired on the routed and filled database. Cells that the repair does
# not touch stay where they are; only the nets of new, resized or moved cells
# lose their wires and are routed again, and the router's passes then also
# mend what detailed routing left. Reads 5_3_fillcell.odb, writes 5_route.odb
# and 5_route.sdc, which the final stage reads.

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
# One SPEF, read at each corner on its own.
proc eco::extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  return $spef
}

# ---------------------------------------------------------------- without repair
# With ECO_REPAIR = 0 the stage only renames and reports. In run be-4 every
# way of repairing the routed design failed (see the settings), so the
# routed database goes on unchanged but for the names.
# extract_parasitics drops the router's patches from the wires, so the
# database is written ahead of it.
if {!$::env(ECO_REPAIR)} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  eco::extract routed
  figures::report "eco routed"
  figures::paths $::env(REPORTS_DIR)/5_4_eco_routed.rpt
  exit
}

# The guides saved with the database did not reach every pin of some nets,
# and the repair stopped on one (RSZ-0074), so the design is first routed
# globally afresh; that leaves the wires alone.
global_route

set spef_before [eco::extract before]
figures::report "eco before"
figures::paths $::env(REPORTS_DIR)/5_4_eco_before.rpt

# ---------------------------------------------------------------- snapshot
# Cells by place and master, signal nets by their pins, without the fill.
remove_fillers

proc eco::state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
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

# ---------------------------------------------------------------- repair
# The repair reads the extracted parasitics and estimates the nets it
# changes from the incremental global route. Estimates of any kind made on
# this routed design are refused (EST-0104, inconsistent parasitics state).
global_route -start_incremental

# ---------------------------------------------------------------- port-register clocks
# The tree's step for the port registers judged their clock with placement
# parasitics, where a group moved one level up the tree and then delayed by
# BUFx2 stages could come out late once routed. A register on a port path
# more than ECO_PORT_SKEW_PS after the mean arrival at SS loses the last of
# those delay stages; its loads join the stage's input net.
proc eco::arrivals {} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [sta::sta_to_db_pin $pin] [dict get $corners slow]
  }
  set sum 0.0
  dict for {pin time} $arrivals {
    set sum [expr {$sum + $time}]
  }
  return [list $arrivals [expr {$sum / [dict size $arrivals]}]]
}

proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The nearest port delay stage above a clock pin, through buffers and gates.
proc eco::delay_stage {pin} {
  set net [$pin getNet]
  for {set level 0} {$level < 8} {incr level} {
    set inst [eco::driver $net]
    if {$inst eq ""} {
      return ""
    }
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_port_* [$inst getName]] && [string match BUFx2_* $master]} {
      return $inst
    }
    if {[regexp {^BUF} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

lassign [eco::arrivals] arrivals mean
set late_stages {}
foreach name [figures::port_registers {lsu_* tex_* mmu_*}] {
  set register [$block findInst [string range $name 0 end-4]]
  set pin [$register findITerm CLK]
  if {![dict exists $arrivals $pin]} continue
  set offset [expr {([dict get $arrivals $pin] - $mean) * 1e12}]
  if {$offset <= $::env(ECO_PORT_SKEW_PS)} continue
  set stage [eco::delay_stage $pin]
  if {$stage eq ""} {
    puts [format "eco: port register %s %+.1f ps has no delay stage above it, left" [$register getName] $offset]
    continue
  }
  if {![dict exists $late_stages [$stage getName]] || [dict get $late_stages [$stage getName]] < $offset} {
    dict set late_stages [$stage getName] $offset
  }
}

dict for {name offset} $late_stages {
  set stage [$block findInst $name]
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $stage} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $stage
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  puts [format "eco: delay stage %s taken out, %d loads to %s, latest port register %+.1f ps" \
    $name [llength $loads] [$input getName] $offset]
}

# A failed repair leaves the design as the last finished move left it; the
# stage then goes on with what was done, and the log says so.
if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose} message]} {
  puts "eco: setup repair stopped: $message"
}
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose} message]} {
  puts "eco: hold repair stopped: $message"
}

# Only new and resized cells may move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- nets routed again
# Nets of new, resized or moved cells, and nets whose pins changed.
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
  }
}
puts "eco: $new new cells, $changed resized or moved, $removed removed, [dict size $nets] nets routed again"

# Each such net loses its wires, and one of its pins is connected again so
# that the incremental global route takes it up.
dict for {name net} $nets {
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# ---------------------------------------------------------------- result
eco::extract after
figures::report "eco after"
figures::paths $::env(REPORTS_DIR)/5_4_eco_after.rpt
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
