# ----------------------------------------------------------------------------
# global_route_pre.tcl  Routing layers and their global-route capacity
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7 (M1 only for pin access) and the tree on M4 to
# M7. M8 and M9 carry the supply mesh alone.

set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------- capacity adjustments
# With 0.25 on every layer, M2 to M4 carried nine tenths of the demand (44,
# 45 and 38% of their capacity) and M5 to M7 were 14, 16 and 1% used. M2 and
# M3 also hold every pin access, so they give up more of their capacity and
# the long wires move up to the empty layers.
foreach {layer adjustment} {
  M2  0.45
  M3  0.35
  M4  0.25
  M5  0.15
  M6  0.15
  M7  0.15
} {
  set_global_routing_layer_adjustment $layer $adjustment
}
