# ----------------------------------------------------------------------------
# pdn.tcl  Power grid: M1/M2 rails, M8/M9 mesh, macro connections
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Every M9 strap is a block pin. The M9 pitch of 8 um puts straps of both
# nets across every macro, the 4 KB macros being 8.4 to 8.9 um wide. The M8
# straps are drawn after pdngen by the post-PDN step.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M9 -width 0.480 -spacing 3.520 -pitch 8.0  -offset 2.0

# Rails reach M9 through stacked vias two cuts wide, so that the stacks cost
# the vertical signal layers little. The V6 and V8 cuts of pdngen's default
# arrays break the spacing rules, hence the cut pitch. M9 straps stay under
# 0.5 um so that the stacks' M8 pads keep the narrow spacing rule.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# ---------------------------------------------------------------- macro grid
# The fakeram supply pins run east to west on M4 across the whole macro,
# and M9 straps cross them.
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells {fakeram7_256x34 fakeram7_256x32 fakeram7_128x64} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch 0.114

