# ----------------------------------------------------------------------------
# eco_route.tcl  One detailed-route round of the parity ECO
# ----------------------------------------------------------------------------
# Reads ECO_IN.odb from the results, routes every signal net without a wire
# with all others held, and writes ECO_OUT.odb, the router's report
# ECO_OUT_drc.rpt and its violation count in ECO_OUT.violations.

source [file join [file dirname [info script]] eco_session.tcl]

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
  set ::eco_region $region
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
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/$::env(ECO_OUT)_maze.log \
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

# ---------------------------------------------------------------- round
set held [eco_hold]
set router [eco_route_pass]
eco_release $held
puts "eco: $::env(ECO_OUT), $router router violations after the last pass"
puts $report "$::env(ECO_OUT) router violations  $router"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb

# ---------------------------------------------------------------- check
# The router holds some rules (corner spacing, end-of-line keep-out) only
# between shapes of ordinary nets, so against the held wires it reported 0
# where the layout broke 110 of them on be-9's copy, a short among them.
# With ECO_PARITY_ROUTE_CHECK = 1 the router's checker runs on the written
# database, in a session of its own with every net ordinary, over the bins
# of the routed nets' guides (with their 5 um margin) and 2 um around them,
# and its violations decide the next round. On be-9's copy it found 308
# violations on 251 nets after the first round, and over the whole die it
# took 31 GB and was stopped by the kernel, so it is off: the router's own
# count and report decide the next round.
set next $::env(REPORTS_DIR)/$::env(ECO_OUT)_violations.rpt
if {!$::env(ECO_PARITY_ROUTE_CHECK)} {
  set violations $router
  if {[file exists $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt]} {
    file copy -force $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt $next
  } elseif {$router == 0} {
    close [open $next w]
  } else {
    error "eco: the router counted $router violations and wrote no report"
  }
} else {
  set x1 ""
  foreach key [dict keys $eco_region] {
    lassign [split $key ,] x y
    if {$x1 eq ""} {
      lassign [list $x $y $x $y] x1 y1 x2 y2
    } else {
      set x1 [expr {min($x1, $x)}]
      set y1 [expr {min($y1, $y)}]
      set x2 [expr {max($x2, $x)}]
      set y2 [expr {max($y2, $y)}]
    }
  }
  if {$x1 ne ""} {
    set x1 [expr {$x1 * $bin}]
    set y1 [expr {$y1 * $bin}]
    set x2 [expr {($x2 + 1) * $bin}]
    set y2 [expr {($y2 + 1) * $bin}]
  }
  set check $next
  file delete $check
  if {$x1 ne ""} {
    set die [$block getDieArea]
    set grow [expr {2 * $dbu}]
    set x1 [expr {max([$die xMin], $x1 - $grow)}]
    set y1 [expr {max([$die yMin], $y1 - $grow)}]
    set x2 [expr {min([$die xMax], $x2 + $grow)}]
    set y2 [expr {min([$die yMax], $y2 + $grow)}]
    set script $::env(OBJECTS_DIR)/$::env(ECO_OUT)_check.tcl
    set file [open $script w]
    puts $file "read_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb"
    puts $file "drt::check_drc -box {$x1 $y1 $x2 $y2} -output_file $check"
    close $file
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $script >@ stdout 2>@ stderr
    if {![file exists $check]} {
      error "eco: the router's checker wrote no report"
    }
    set file [open $check]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
  } else {
    set file [open $check w]
    close $file
    set violations 0
  }
}
puts "eco: $::env(ECO_OUT), $violations violations decide the next round"
puts $report "$::env(ECO_OUT) violations for the next round  $violations"
close $report
set file [open $::env(RESULTS_DIR)/$::env(ECO_OUT).violations w]
puts $file $violations
close $file
