# ----------------------------------------------------------------------------
# eco_timing.tcl  Timing of the parity ECO's new cells on the extracted database
# ----------------------------------------------------------------------------
# Reads the routed ECO_IN.odb, extracts it, isolates frozen nets on failing
# paths from the new cells they feed (eco::isolate), sizes the new cells
# again with the frozen flow's ECO margins, repairs the nets over their slew
# limit where new cells drive or load them (eco::repair_slew), and
# hold-buffers the new cells. Placement estimates
# read the parity fault's path 115 ps better than the extracted database on
# be-9's copy (+49.7 against -65.8 ps at SS). Only new cells move in
# legalisation, and the nets of new, resized or moved cells get new guides.
# Writes ECO_OUT.odb and the number of cells changed in ECO_OUT.changed.

source [file join [file dirname [info script]] eco_session.tcl]

eco::extract_spef $::env(RESULTS_DIR)/$::env(ECO_IN).odb $::env(RESULTS_DIR)/$::env(ECO_IN).spef
figures::report "eco routed"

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
set isolated [eco::isolate $::env(ECO_SETUP_MARGIN) BUFx2_ASAP7_75t_SL]
set resized [eco::size $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
set slewed [eco::repair_slew BUFx4f_ASAP7_75t_SL]
set buffers [concat $isolated [eco::hold_buffers $::env(ECO_HOLD_MARGIN) $::env(HOLD_BUF_CELL) 4 {}]]
set changed [expr {[llength $resized] + [llength $slewed] + [llength $buffers]}]
if {$changed} {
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
  set nets [eco::changed_nets $net_pins $nets]
  puts "eco: [llength $resized] cells resized, [llength $slewed] changed for slew and [llength $buffers] buffers on the extracted database, [dict size $nets] nets routed again"
  puts $report "extracted timing: resized [llength $resized], slew [llength $slewed], buffers [llength $buffers], nets routed again [dict size $nets]"
  eco::reroute $nets
} else {
  puts "eco: no new cell changed on the extracted database"
  puts $report "extracted timing: no new cell changed"
}
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
set file [open $::env(RESULTS_DIR)/$::env(ECO_OUT).changed w]
puts $file $changed
close $file
