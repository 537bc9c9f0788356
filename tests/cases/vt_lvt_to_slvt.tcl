# ----------------------------------------------------------------------------
# vt_lvt_to_slvt.tcl  Every LVT cell swapped for its SLVT twin
# ----------------------------------------------------------------------------
# Applied to the database in memory, so that the SLVT share passes its limit.

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
