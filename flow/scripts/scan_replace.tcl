# ----------------------------------------------------------------------------
# scan_replace.tcl  Swap plain flops for ASAP7 scan flops
# ----------------------------------------------------------------------------
# scan_replace crashes on asap7, so the swap is done here in odb. SDFHx*
# has the same QN = !D as DFFHQNx*, so functional logic is unchanged. SE goes
# to scan_enable, and SI is parked on the D net until the chains are stitched
# after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_net [[$block findBTerm scan_enable] getNet]
if {$enable_net eq "NULL"} {
  utl::error FLW 910 "scan_enable has no net"
}

set swapped   0
set excluded  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavor]} {
    set name      [$inst getName]
    set d_net     [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    set q_net     [[$inst findITerm QN] getNet]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavor] $name]
    [$scan findITerm D]   connect $d_net
    [$scan findITerm SI]  connect $d_net
    [$scan findITerm SE]  connect $enable_net
    [$scan findITerm CLK] connect $clock_net
    if {$q_net ne "NULL"} {
      [$scan findITerm QN] connect $q_net
    }
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend excluded [list [$inst getName] $master]
  }
}

# ---------------------------------------------------------------- report
puts "scan replace: $swapped flops swapped to SDFH"
puts "scan replace: [llength $excluded] sequential cells left out of scan"
foreach entry [lsort -index 0 $excluded] {
  puts [format "  %-50s %s" {*}$entry]
}
foreach entry $excluded {
  if {[string match DFFHQx4* [lindex $entry 1]]} {
    utl::error FLW 911 "[lindex $entry 0] is DFFHQx4, which has no scan twin"
  }
}
