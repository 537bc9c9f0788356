# ----------------------------------------------------------------------------
# eco_route.tcl  One detailed-route round of the parity ECO
# ----------------------------------------------------------------------------
# Reads ECO_IN.odb from the results, routes every signal net without a wire
# beside its fixed neighbours, with all others held, and writes ECO_OUT.odb,
# the router's report ECO_OUT_drc.rpt, the violations that name a routed net
# in ECO_OUT_violations.rpt, and their count in ECO_OUT.violations.

source [file join [file dirname [info script]] eco_session.tcl]
set eco_scripts [file dirname [info script]]

# ---------------------------------------------------------------- held and fixed wires
# Only the nets that the ECO changed are routed. On the whole routed
# database the router took 21 GB in its first pass, and a pass took about an
# hour on four threads; with every net ordinary (trial eco-10) its first
# three passes took 11 to 20 minutes each on 14 threads, and 27 GB.
#
# A net with a wire shape within 1 um of a routed net's guides is fixed: its
# wire is written out in DEF and read back with the type FIXED, so that the
# router judges every rule between it and a routed net but never moves it,
# and its own wire is put back after routing. When such neighbours were held
# as special wires (trials eco-5 to eco-8), the router judged no corner
# spacing and no end-of-line rule against them, and reported 0 where
# sign-off found 110 to 113 violations, a short among them.
#
# Every other signal net is held: its wire is detached, its guides from the
# frozen run are dropped, its instance pins are disconnected, and it is made
# special, so that the router leaves it. Its shapes within 5 um of a routed
# net's guides (by 10 um bins) stand as special wires, which the router
# keeps clear of, and its pins stand as obstructions. With the pins left on
# the special nets, the router crashed as it wrote their access points
# (signal 11 in dbITerm::setAccessPoint), and it stopped on a held pin
# without an access point (DRT-1231). Ports stay on their nets, since the
# router crashed on a port without a net. The pins and wires are connected
# again after routing.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {5 * $dbu}]
set bin [expr {10 * $dbu}]
set near_margin [expr {1 * $dbu}]
set near_bin [expr {2 * $dbu}]

# Whether a shape {kind object x1 y1 x2 y2 px py} lies in a bin of a region.
proc eco_near {region bin shape} {
  lassign $shape kind object x1 y1 x2 y2
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {[dict exists $region $x,$y]} {
        return 1
      }
    }
  }
  return 0
}

# Whether a shape meets one of the boxes of an index by bins.
proc eco_touches {index bin shape} {
  lassign $shape kind object x1 y1 x2 y2
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {![dict exists $index $x,$y]} continue
      foreach box [dict get $index $x,$y] {
        lassign $box bx1 by1 bx2 by2
        if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} {
          return 1
        }
      }
    }
  }
  return 0
}

# The shapes of a wire, each as {kind object x1 y1 x2 y2 px py}: kind via
# with the via and its point, or rect with the layer. The iterator's shape
# and point are overwritten at each step, so their values are copied here:
# kept as objects, every entry named the wire's last shape (trial eco-11).
proc eco_shapes {wire} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  set walk [odb::dbWirePathItr]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          [$point getX] [$point getY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] 0 0]
      }
    }
  }
  return $shapes
}

# The names of the nets that this round routes, without backslashes, as the
# router's report prints them either way.
set eco_routed [dict create]
set eco_held [dict create]

# Nets without a wire are routed; those near their guides are fixed; the
# others are held. Returns the held nets; the fixed ones are in eco_fixed.
proc eco_hold {} {
  global block margin bin near_margin near_bin eco_routed eco_fixed eco_held
  set region [dict create]
  set index [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set eco_routed [string map {\\ ""} [$net getName]] 1
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
        for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
          dict set region $x,$y 1
        }
      }
      set grown [list [expr {[$box xMin] - $near_margin}] [expr {[$box yMin] - $near_margin}] \
        [expr {[$box xMax] + $near_margin}] [expr {[$box yMax] + $near_margin}]]
      lassign $grown x1 y1 x2 y2
      for {set x [expr {$x1 / $near_bin}]} {$x <= $x2 / $near_bin} {incr x} {
        for {set y [expr {$y1 / $near_bin}]} {$y <= $y2 / $near_bin} {incr y} {
          dict lappend index $x,$y $grown
        }
      }
    }
  }

  # Classes first, from the database as it stands.
  set fixed {}
  set others {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [eco_shapes $wire]
    set near 0
    foreach entry $shapes {
      if {[eco_touches $index $near_bin $entry]} {
        set near 1
        break
      }
    }
    if {$near} {
      lappend fixed $net
    } else {
      lappend others [list $net $shapes]
    }
  }

  # The fixed nets' wires, written as DEF and read back as FIXED.
  set stem $::env(OBJECTS_DIR)/$::env(ECO_OUT)
  set eco_fixed [dict create]
  if {[llength $fixed] > 0} {
    write_def $stem.def
    set file [open ${stem}_fixed.txt w]
    foreach net $fixed {
      puts $file [$net getName]
    }
    close $file
    exec python3 [file join $::eco_scripts eco_fixed_def.py] \
      $stem.def ${stem}_fixed.txt ${stem}_fixed.def 2>@ stderr
    foreach net $fixed {
      set wire [$net getWire]
      $wire detach
      dict set eco_fixed [$net getName] [list $net $wire]
    }
    read_def -floorplan_initialize ${stem}_fixed.def
    set decoder [odb::dbWireDecoder]
    foreach net $fixed {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        error "eco: [$net getName] has no wire after its fixed wire was read"
      }
      $decoder begin $wire
      $decoder next
      if {[$decoder getWireType] ne "FIXED"} {
        error "eco: [$net getName] was read back as [$decoder getWireType], not FIXED"
      }
    }
    file delete $stem.def
  }

  set held {}
  set kept 0
  foreach entry $others {
    lassign $entry net shapes
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {![eco_near $region $bin $shape]} continue
      incr kept
      lassign $shape kind object x1 y1 x2 y2 px py
      if {$kind eq "via"} {
        odb::dbSBox_create $swire $object $px $py NONE
      } else {
        odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 NONE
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
    dict set eco_held [string map {\\ ""} [$net getName]] 1
  }
  puts "eco: [dict size $eco_routed] nets routed, [llength $fixed] fixed beside them,\
    [llength $held] held, $kept of their shapes kept beside [dict size $region] bins of nets routed"
  puts $::report "$::env(ECO_OUT) nets routed, fixed beside them, held  [dict size $eco_routed] [llength $fixed] [llength $held]"
  set ::eco_region $region
  return $held
}

proc eco_release {held} {
  global eco_fixed
  foreach entry $held {
    lassign $entry net wire swire pins
    odb::dbSWire_destroy $swire
    $net clearSpecial
    foreach iterm $pins {
      eco::reconnect $iterm $net
    }
    $wire attach $net
  }
  dict for {name entry} $eco_fixed {
    lassign $entry net wire
    odb::dbWire_destroy [$net getWire]
    $wire attach $net
  }
}

# ---------------------------------------------------------------- detailed route
# The router can stop on a pin with no access point (DRT-1231). That net
# loses its wires too and the router runs again.
proc eco_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/$::env(ECO_OUT)_maze.log \
    -droute_end_iter $::eco_iterations -verbose 1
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
      if {[dict exists $::eco_fixed [$net getName]]} {
        odb::dbWire_destroy [lindex [dict get $::eco_fixed [$net getName]] 1]
        dict unset ::eco_fixed [$net getName]
      }
      dict set ::eco_routed [string map {\\ ""} [$net getName]] 1
      puts "eco: $pin has no access point, [$net getName] routed again"
    }
  }
  if {![regexp {.*Number of violations = (\d+)} $route_log line violations]} {
    error "eco: no violation count in the router's report"
  }
  return $violations
}

# ---------------------------------------------------------------- neighbours routed again
# With ECO_PARITY_ROUTE_RIP above 0, a net with a wire shape within that
# many um of a routed net's guides loses its wire, keeps its guides and is
# routed too, so that the router can move it. A fixed neighbour stays where
# it is whatever the router needs: among be-20's new cells, packed beside
# the texture port's park gates, round 1 against fixed neighbours ended at
# 2,944 violations and round 2 read 15,929 after its first pass.
proc eco_rip {radius} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round($radius * $dbu)}]
  set rip_bin [expr {max(2 * $dbu, $grow)}]
  set index [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set grown [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
      lassign $grown x1 y1 x2 y2
      for {set x [expr {$x1 / $rip_bin}]} {$x <= $x2 / $rip_bin} {incr x} {
        for {set y [expr {$y1 / $rip_bin}]} {$y <= $y2 / $rip_bin} {incr y} {
          dict lappend index $x,$y $grown
        }
      }
    }
  }
  set ripped 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [llength [$net getGuides]] == 0} continue
    foreach entry [eco_shapes $wire] {
      if {[eco_touches $index $rip_bin $entry]} {
        odb::dbWire_destroy $wire
        incr ripped
        break
      }
    }
  }
  puts "eco: $ripped neighbours within $radius um of the routed nets' guides routed again on their guides"
  puts $::report "$::env(ECO_OUT) neighbours routed again  $ripped"
}

# ---------------------------------------------------------------- whole route
# With ECO_ROUTE_ALL = 1 every signal net loses its wire and keeps its
# guides, and the router routes the whole design with the frozen route's
# passes, as the route stage did. Against fixed neighbours, be-20's first
# round left 2,944 violations after ten passes, 1,034 of them among the
# new cells packed beside the texture port's park gates, where only a wire
# that the router may move makes room.
proc eco_unwire {} {
  global block eco_routed
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set eco_routed [string map {\\ ""} [$net getName]] 1
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "eco: [llength $unguided] nets have no guides for the whole route: [lrange $unguided 0 9]"
  }
  puts "eco: [dict size $eco_routed] nets routed on their guides, none fixed or held"
  puts $::report "$::env(ECO_OUT) nets routed, fixed beside them, held  [dict size $eco_routed] 0 0"
}

# ---------------------------------------------------------------- round
set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) == 1}]
if {$route_all} {
  set eco_fixed [dict create]
  set eco_region [dict create]
  set eco_iterations $::env(DETAILED_ROUTE_END_ITERATION)
  eco_unwire
  set held {}
} else {
  set eco_iterations $::env(ECO_PARITY_ROUTE_END_ITERATION)
  if {$::env(ECO_PARITY_ROUTE_RIP) > 0} {
    eco_rip $::env(ECO_PARITY_ROUTE_RIP)
  }
  set held [eco_hold]
}
set router [eco_route_pass]
eco_release $held
puts "eco: $::env(ECO_OUT), $router router violations after the last pass"
puts $report "$::env(ECO_OUT) router violations  $router"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb

# ---------------------------------------------------------------- check
# The router holds some rules (corner spacing, end-of-line keep-out) only
# between shapes of ordinary nets, so against the held wires it reported 0
# where the layout broke 110 of them on be-9's copy, a short among them, and
# 0 on be-18's last round where sign-off found one M3 corner spacing
# (_00363_ and _35225_). Only a violation that names a routed net is the
# route's: the router cannot move a fixed or a held net, and counts some
# violations between them (trial eco-11). Of the checker's, only one that
# names a routed net and a held one counts, since the checker also reports
# corner spacing, spacing and end-of-line keep-out on wires that the router
# passed where no net is held: on the route stage's result of the flow's
# own small example design it reported five.
proc eco_ours {marker {with_held 0}} {
  global block eco_routed eco_held
  set routed 0
  set held 0
  foreach source [regexp -all -inline {(?:net|iterm):\S+} [lindex [split $marker \n] 1]] {
    regexp {^(net|iterm):(.+)$} $source all kind name
    set name [string map {\\ ""} $name]
    if {$kind eq "iterm"} {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set name [string map {\\ ""} [[$iterm getNet] getName]]
    }
    if {[dict exists $eco_routed $name]} {
      set routed 1
    }
    if {[dict exists $eco_held $name]} {
      set held 1
    }
  }
  return [expr {$routed && ($held || !$with_held)}]
}

# The route's violations in a report: writes them to file next and
# returns {ours others}.
proc eco_filter {report next {with_held 0}} {
  set file [open $report]
  set text [read $file]
  close $file
  set out [open $next w]
  set ours 0
  set others 0
  set markers [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*\n?} $text]
  if {[llength $markers] != [regexp -all -line {^violation type:} $text]} {
    error "eco: $report holds violations that were not read"
  }
  foreach marker $markers {
    if {[eco_ours $marker $with_held]} {
      puts -nonewline $out $marker
      incr ours
    } else {
      incr others
    }
  }
  close $out
  return [list $ours $others]
}

set next $::env(REPORTS_DIR)/$::env(ECO_OUT)_violations.rpt
set drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt
if {[file exists $drc]} {
  lassign [eco_filter $drc $next] violations others
  puts "eco: $::env(ECO_OUT), $violations router violations name a routed net, $others do not"
  puts $report "$::env(ECO_OUT) router violations without a routed net  $others"
} elseif {$router == 0} {
  close [open $next w]
  set violations 0
} else {
  error "eco: the router counted $router violations and wrote no report"
}

# With ECO_PARITY_ROUTE_CHECK = 1, a round that the router leaves clean is
# checked by the router's checker, in a session of its own with every net
# ordinary. Over the whole die the checker took 31 GB on be-9's copy and
# was stopped by the kernel; on be-18's ECO database a 40 um square took
# 9.3 GB and 34 s and a 5 um square 1.4 GB and 5 s. So it checks boxes: the
# routed nets' guide bins (10 um, with their 5 um margin) merged along each
# row of bins, each grown by 2 um. Its violations between a routed net and
# a held one decide the next round; on be-18's database it also reported
# 111 others in one 40 um square, on frozen wires that sign-off passed. A
# whole route holds no wire, so the router judged every rule itself.
if {$::env(ECO_PARITY_ROUTE_CHECK) && $violations == 0 && !$route_all} {
  set rows [dict create]
  foreach key [dict keys $eco_region] {
    lassign [split $key ,] x y
    dict lappend rows $y $x
  }
  set boxes {}
  set die [$block getDieArea]
  set grow [expr {2 * $dbu}]
  dict for {y xs} $rows {
    set xs [lsort -integer -unique $xs]
    set first [lindex $xs 0]
    set last $first
    foreach x [concat [lrange $xs 1 end] [list ""]] {
      if {$x ne "" && $x == $last + 1} {
        set last $x
        continue
      }
      lappend boxes [list [expr {max([$die xMin], $first * $bin - $grow)}] \
                          [expr {max([$die yMin], $y * $bin - $grow)}] \
                          [expr {min([$die xMax], ($last + 1) * $bin + $grow)}] \
                          [expr {min([$die yMax], ($y + 1) * $bin + $grow)}]]
      set first $x
      set last $x
    }
  }
  set script $::env(OBJECTS_DIR)/$::env(ECO_OUT)_check.tcl
  set file [open $script w]
  puts $file "read_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb"
  set parts {}
  set index 0
  foreach box $boxes {
    incr index
    set part $::env(REPORTS_DIR)/$::env(ECO_OUT)_check_$index.rpt
    file delete $part
    lappend parts $part
    puts $file "drt::check_drc -box {$box} -output_file $part"
  }
  close $file
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $script >@ stdout 2>@ stderr
  set all $::env(REPORTS_DIR)/$::env(ECO_OUT)_check.rpt
  set out [open $all w]
  foreach part $parts {
    if {![file exists $part]} {
      error "eco: the router's checker wrote no report $part"
    }
    set file [open $part]
    puts -nonewline $out [read $file]
    close $file
    file delete $part
  }
  close $out
  lassign [eco_filter $all $next 1] violations others
  puts "eco: $::env(ECO_OUT), the checker in [llength $boxes] boxes: $violations violations name a routed net and a held one, $others do not"
  puts $report "$::env(ECO_OUT) checker violations between routed and held nets, others  $violations $others"
}
puts "eco: $::env(ECO_OUT), $violations violations decide the next round"
puts $report "$::env(ECO_OUT) violations for the next round  $violations"
close $report
set file [open $::env(RESULTS_DIR)/$::env(ECO_OUT).violations w]
puts $file $violations
close $file
