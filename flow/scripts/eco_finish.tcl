# ----------------------------------------------------------------------------
# eco_finish.tcl  Routed result of the parity ECO
# ----------------------------------------------------------------------------
# Reads the last routed ECO_IN.odb, places the fill, connects the supplies,
# checks that every net is routed, and writes 5_route.odb and 5_route.sdc,
# which the final stage reads, with the figures and worst paths of their
# extraction.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb 5_4_eco_parity.sdc
source [file join [file dirname [info script]] stage_figures.tcl]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] global_route_pre.tcl]
source [file join [file dirname [info script]] eco_logic.tcl]
eco::resume_count

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_eco_parity.rpt a]
set eco::report $report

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
