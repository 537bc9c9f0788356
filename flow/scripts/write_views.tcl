# ----------------------------------------------------------------------------
# write_views.tcl  Timing and abstract views of the routed block for one corner
# ----------------------------------------------------------------------------
# Run once for each corner, with CORNERS naming that corner alone: with
# several corners loaded, the fast view takes the slow corner's clock to
# output and hides hold misses at the top. The inputs are driven ideally
# (set_drive 0), since a driving cell in the SDC would be counted into every
# arc of the model. VIEWS_DIR names the output folder; WRITE_LEF=1 also
# writes the abstract LEF.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "write_views: CORNERS must name one corner, not '$corner'"
}
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_drive 0 [all_inputs]

file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "views: wrote $::env(DESIGN_NAME)_$corner.lib"
if {[info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  puts "views: wrote $::env(DESIGN_NAME).lef"
}
