# ----------------------------------------------------------------------------
# final_report_post.tcl  Routed figures with the SPEF read at each corner
# ----------------------------------------------------------------------------
# The stock report reads the SPEF once for both corners. Read at each corner
# on its own, the fast corner's hold agrees with sign-off.

source [file join [file dirname [info script]] stage_figures.tcl]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
figures::report "final"
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

figures::paths $::env(REPORTS_DIR)/6_final_paths.rpt
