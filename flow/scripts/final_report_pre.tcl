# ----------------------------------------------------------------------------
# final_report_pre.tcl  Resistance of the M8 and M9 supply mesh
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops without one (PSM-0021). The values are those of the
# platform's extraction rules. No signal runs there, so no capacitance is
# given.

set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03
