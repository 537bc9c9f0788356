# ----------------------------------------------------------------------------
# scan_broken_chains.tcl  Two stitching faults for the scan shift check
# ----------------------------------------------------------------------------
# Applied to the database in memory. Chain 0 loses its lockup latch, so the
# first clk stage takes the last cfg_clk stage directly. Chain 5 skips its
# first flop, so it is one stage short and its inversion flips.

set block [ord::get_db_block]

# ---------------------------------------------------------------- lockup removed
set lockup  [$block findInst scan_lockup_cfg_to_clk]
set d_net   [[$lockup findITerm D] getNet]
set q_net   [[$lockup findITerm Q] getNet]
foreach iterm [$q_net getITerms] {
  if {[$iterm getInst] ne $lockup} {
    $iterm disconnect
    $iterm connect $d_net
  }
}
odb::dbInst_destroy $lockup

# ---------------------------------------------------------------- chain 5 stage skipped
set head_net [[$block findBTerm "scan_in\[5\]"] getNet]
foreach iterm [$head_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set head [$iterm getInst]
  }
}
foreach iterm [[[$head findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $head_net
  }
}
