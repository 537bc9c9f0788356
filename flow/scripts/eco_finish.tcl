# ----------------------------------------------------------------------------
# eco_finish.tcl  Routed result of the parity ECO
# ----------------------------------------------------------------------------
# Reads the last routed ECO_IN.odb, places the fill, connects the supplies,
# checks that every net is routed, and writes 5_route.odb and 5_route.sdc,
# which the final stage reads, with the figures and worst paths of their
# extraction.

source [file join [file dirname [info script]] eco_session.tcl]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
eco::extract_spef $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_5_eco_route.spef
figures::report "eco parity"
figures::paths $::env(REPORTS_DIR)/5_5_eco_route_paths.rpt
lassign [figures::cells] count area
puts $report [format "cell area after routing  %.2f um2" $area]
close $report
