# ----------------------------------------------------------------------------
# eco_setup.tcl  Setup of the parity ECO's routed result by Vt swaps
# ----------------------------------------------------------------------------
# Reads the last routed ECO_IN.odb, extracts it, and swaps cells on the
# worst paths of endpoints below the setup margin at SS to SL (eco::swap_setup):
# new gates, the spares that took new gates, and frozen gates alike, then
# those of endpoints below the hold margin at FF one flavour slower
# (eco::swap_hold). A swap keeps the footprint and every wire, so the result
# needs no route. Writes ECO_OUT.odb and the number of setup swaps in
# ECO_OUT.swapped.

source [file join [file dirname [info script]] eco_session.tcl]

eco::extract_spef $::env(RESULTS_DIR)/$::env(ECO_IN).odb $::env(RESULTS_DIR)/$::env(ECO_IN).spef
figures::report "eco routed"

set swapped [eco::swap_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]

# A swapped cell's nets lose their delays in this session, and the wires are
# unchanged, so the same SPEF is read again before the figures.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_IN).spef
}

set hold_swapped [eco::swap_hold $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) \
  $::env(RESULTS_DIR)/$::env(ECO_IN).spef]
lassign [figures::cells] count area slvt
set share [expr {100.0 * $slvt / $count}]
if {$share > $::env(ECO_SLVT_SHARE)} {
  error [format "eco: SLVT share %.2f%% is above %s%%" $share $::env(ECO_SLVT_SHARE)]
}
figures::report "eco setup swaps"
puts $report "setup swaps on the routed result  [llength $swapped]"
puts $report "hold swaps on the routed result  [llength $hold_swapped]"
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
set file [open $::env(RESULTS_DIR)/$::env(ECO_OUT).swapped w]
puts $file [llength $swapped]
close $file
