# ----------------------------------------------------------------------------
# detail_route_pre.tcl  Fill and decap placed ahead of detailed routing
# ----------------------------------------------------------------------------
# Decap placed after routing can break spacing to the wires already drawn
# beside it. Placed here, the router sees it, and the fill stage that follows
# routing finds no gap left.

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
