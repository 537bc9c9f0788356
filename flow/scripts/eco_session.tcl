# ----------------------------------------------------------------------------
# eco_session.tcl  Start of each session of the parity ECO's route
# ----------------------------------------------------------------------------
# Loads ECO_IN.odb from the results with the ECO's SDC, the flow's routing
# layers and the ECO procedures, and opens the level's report for appending.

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
