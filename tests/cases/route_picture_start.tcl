# ----------------------------------------------------------------------------
# route_picture_start.tcl  Start database for the ECO picture's test
# ----------------------------------------------------------------------------
# DATABASE=6_final.odb START=start.odb openroad -no_init -exit tests/cases/route_picture_start.tcl
# A copy of a routed frozen database without 15 of its cells. make
# route_picture of that database with PICTURE_ECO_START=start.odb and
# PICTURE_ECO_REPORT=tests/cases/route_picture_eco.rpt marks 8 spare gates
# and 14 new cells, and leaves out the decap with the fill.

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Cluster, spread cells and a decap
set names {
  _47997_ _48097_ _48227_ _53141_ _53853_ _54880_ _55271_ _55294_
  hold10290 hold11789 hold13412 fanout10068 fanout10193 u_way2m_0.u_ram.u_macro_10
  FILLER_203_1773
}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "route_picture_start: no cell $name in $::env(DATABASE)"
  }
  odb::dbInst_destroy $inst
}

write_db $::env(START)
