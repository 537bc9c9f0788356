# ----------------------------------------------------------------------------
# eco_route.tcl  Detailed route and extraction of the parity ECO
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_parity.odb 5_4_eco_parity.sdc
source [file join [file dirname [info script]] stage_figures.tcl]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] global_route_pre.tcl]
source [file join [file dirname [info script]] eco_logic.tcl]
eco::resume_count

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_eco_parity.rpt a]

# ---------------------------------------------------------------- held wires
# Only the nets that the ECO changed are routed. On the whole routed
# database the router took 21 GB in its first pass, and a pass took about an
# hour on four threads. Every other signal net is held: its wire is
# detached, its guides from the frozen run are dropped, its instance pins
# are disconnected, and it is made special, so that the router leaves it. Its
# shapes within 5 um of a changed net's guides (by 10 um bins) stand as
# special wires, which the router keeps clear of, and its pins stand as
# obstructions. With the pins left on the special nets, the router crashed
# as it wrote their access points (signal 11 in dbITerm::setAccessPoint),
# and it stopped on a held pin without an access point (DRT-1231). Ports stay
# on their nets, since the router crashed on a port without a net. The pins
# and wires are connected again after routing.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {5 * $dbu}]
set bin [expr {10 * $dbu}]

proc eco_near {region bin box} {
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      if {[dict exists $region $x,$y]} {
        return 1
      }
    }
  }
  return 0
}

# Every signal net with a wire is held; those without are routed.
proc eco_hold {} {
  global block margin bin
  set region [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
        for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
          dict set region $x,$y 1
        }
      }
    }
  }
  set held {}
  set kept 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![eco_near $region $bin $shape]} continue
        incr kept
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    set pins [$net getITerms]
    foreach iterm $pins {
      eco::reconnect $iterm NULL
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $swire $pins]
  }
  puts "eco: [llength $held] nets held, $kept of their shapes kept beside [dict size $region] bins of nets routed"
  return $held
}

proc eco_release {held} {
  foreach entry $held {
    lassign $entry net wire swire pins
    odb::dbSWire_destroy $swire
    $net clearSpecial
    foreach iterm $pins {
      eco::reconnect $iterm $net
    }
    $wire attach $net
  }
}

# ---------------------------------------------------------------- detailed route
# The router can stop on a pin with no access point (DRT-1231). That net
# loses its wires too and the router runs again.
proc eco_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/5_5_eco_route_maze.log \
    -droute_end_iter $::env(ECO_PARITY_ROUTE_END_ITERATION) -verbose 1
}

proc eco_route_pass {} {
  global block
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_log eco_route} message]} break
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
  return $violations
}

# The signal nets of the router's violations, from its report.
proc eco_violation_nets {} {
  global block
  set nets [dict create]
  set file [open $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line all sources]} continue
    foreach source $sources {
      if {![regexp {^(net|iterm):(.+)$} $source all kind name]} continue
      set name [string map {\\ ""} $name]
      if {$kind eq "net"} {
        set net [$block findNet $name]
      } else {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set net NULL
        if {$inst ne "NULL"} {
          set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        }
      }
      if {$net eq "NULL"} {
        error "eco: violation source $source not found"
      }
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  return $nets
}

# ---------------------------------------------------------------- rounds
# Held wires are fixed for the router, so it cannot mend a short or a
# spacing error against one: on be-9's database 31 of 45 violations after
# the first round lay between a routed net and a held one. After each
# round, every signal net named in a violation loses its wire and gets new
# guides from the incremental global route, and the next round routes those
# nets alone, with all others held.
proc eco_route_rounds {} {
  global report
  for {set round 1} {1} {incr round} {
    set held [eco_hold]
    set violations [eco_route_pass]
    eco_release $held
    puts "eco: round $round, $violations router violations after the last pass"
    puts $report "round $round router violations  $violations"
    if {$violations == 0 || $round == $::env(ECO_PARITY_ROUTE_ROUNDS)} break
    set nets [eco_violation_nets]
    puts "eco: [dict size $nets] nets of the violations routed again"
    eco::reroute $nets $nets
  }
  puts "eco: $violations router violations after the last round"
  puts $report "router violations  $violations"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  if {![design_is_routed -verbose]} {
    orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route_unrouted.odb
    error "eco: the design has unrouted nets"
  }
}

# ---------------------------------------------------------------- result
# extract_parasitics drops the router's patches from the wires it reads, so
# the written database is extracted in a session of its own.
proc eco_result {label} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  set spef $::env(RESULTS_DIR)/5_5_eco_route.spef
  set script $::env(OBJECTS_DIR)/5_5_eco_route_extract.tcl
  set file [open $script w]
  puts $file "read_db $::env(RESULTS_DIR)/5_route.odb"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  figures::report $label
}

eco_route_rounds
eco_result "eco routed"

# ---------------------------------------------------------------- timing on the extracted database
# Placement estimates read the parity fault's path 115 ps better than the
# extracted database on be-9's copy (+49.7 against -65.8 ps at SS). The new
# cells are sized and hold-buffered again on the extracted database, with
# the frozen flow's ECO margins; only new cells move in legalisation, and
# the nets of new, resized or moved cells are routed again in the same
# rounds.
remove_fillers
set net_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [eco::net_pins $net]
  }
}
set state [dict create]
foreach inst [$block getInsts] {
  if {[eco::is_new [$inst getName]]} {
    dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
set resized [eco::size $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
set buffers [eco::hold_buffers $::env(ECO_HOLD_MARGIN) $::env(HOLD_BUF_CELL) 4 {}]
if {[llength $resized] || [llength $buffers]} {
  eco::legalise
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![eco::is_new $name]} continue
    if {[dict exists $state $name] &&
        [dict get $state $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco::net_pins $net]} {
      dict set nets $name $net
    }
  }
  puts "eco: [llength $resized] cells resized and [llength $buffers] hold buffers on the extracted database, [dict size $nets] nets routed again"
  puts $report "extracted timing: resized [llength $resized], hold buffers [llength $buffers], nets routed again [dict size $nets]"
  eco::reroute $nets $net_pins
  eco_route_rounds
  eco_result "eco parity"
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
  eco_result "eco parity"
}
figures::paths $::env(REPORTS_DIR)/5_5_eco_route_paths.rpt
lassign [figures::cells] count area
puts $report [format "cell area after routing  %.2f um2" $area]
close $report
