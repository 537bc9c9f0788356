# ----------------------------------------------------------------------------
# report_place.tcl  Placed timing, cell count and area
# ----------------------------------------------------------------------------
# Reads the committed functional SDC (not the flow's rewritten copy), with
# placement parasitics, at the slow and fast corners.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ---------------------------------------------------------------- cells and area
set counts {}
set flavors {}
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  set kind [expr {[string match TAPCELL* [$master getName]] ? "tap" : "logic"}]
  dict incr counts $kind
  if {$kind eq "logic"} {
    set area [expr {$area + $size}]
    dict incr flavors [lindex [split [$master getName] _] end]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "placed cells         %8d (and %d taps)" [dict get $counts logic] [dict get $counts tap]]
puts [format "placed cell area     %10.1f um2" $area]
foreach flavor {L R SL} {
  set count [expr {[dict exists $flavors $flavor] ? [dict get $flavors $flavor] : 0}]
  puts [format "cells of flavor %-4s %8d (%.1f %%)" $flavor $count \
    [expr {100.0 * $count / [dict get $counts logic]}]]
}
puts [format "die                  %10.3f x %.3f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts [format "core                 %10.3f x %.3f um" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "utilization          %10.2f %% (cells and macros over the core)" \
  [expr {100.0 * ($area + $macro_area) / $core_area}]]

# ---------------------------------------------------------------- timing
foreach corner {slow fast} {
  puts [format "setup WNS %-5s      %10.1f ps" $corner [sta::worst_slack -max -scene $corner]]
  puts [format "setup TNS %-5s      %10.1f ps" $corner [sta::total_negative_slack -max -scene $corner]]
}

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 60 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pin fanout} -digits 1 > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "paths in $report"
