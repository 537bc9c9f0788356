# ----------------------------------------------------------------------------
# eco_route.tcl  Detailed route and extraction of the parity ECO
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_parity.odb 5_4_eco_parity.sdc
source [file join [file dirname [info script]] stage_figures.tcl]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] global_route_pre.tcl]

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
    set inst [$iterm getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $touch
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  lappend held [list $net $wire $swire $pins]
}
puts "eco: [llength $held] nets held, $kept of their shapes kept beside [dict size $region] bins of changed nets"

# ---------------------------------------------------------------- detailed route
# The router can stop on a pin with no access point (DRT-1231). That net
# loses its wires too and the router runs again.
proc eco_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/5_5_eco_route_maze.log \
    -droute_end_iter $::env(ECO_PARITY_ROUTE_END_ITERATION) -verbose 1
}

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
puts "eco: $violations router violations after the last pass"
puts $report "router violations  $violations"

foreach entry $held {
  lassign $entry net wire swire pins
  odb::dbSWire_destroy $swire
  $net clearSpecial
  foreach iterm $pins {
    set inst [$iterm getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $touch
  }
  $wire attach $net
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed -verbose]} {
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route_unrouted.odb
  error "eco: the design has unrouted nets"
}

# ---------------------------------------------------------------- result
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# extract_parasitics drops the router's patches from the wires it reads, so
# the written database is extracted in a session of its own.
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
figures::report "eco parity"
figures::paths $::env(REPORTS_DIR)/5_5_eco_route_paths.rpt
close $report
