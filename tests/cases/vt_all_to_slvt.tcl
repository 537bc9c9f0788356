# ----------------------------------------------------------------------------
# vt_all_to_slvt.tcl  Every LVT and RVT cell swapped for its SLVT twin
# ----------------------------------------------------------------------------
# Applied to the database in memory, so that the SLVT share passes its limit.
# Both flavours are swapped, since after leakage recovery most cells are RVT.
# The spare gates are dont_touch and keep their flavour.

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
