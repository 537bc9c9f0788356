# ----------------------------------------------------------------------------
# global_route_post.tcl  Figures after global route and its repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_figures.tcl]

set ::clock_tree_built 1
figures::report "grt"
figures::paths $::env(REPORTS_DIR)/5_1_grt_paths.rpt
