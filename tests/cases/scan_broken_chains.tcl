# ----------------------------------------------------------------------------
# scan_broken_chains.tcl  Two stitching faults for the scan shift check
# ----------------------------------------------------------------------------
# Applied to the database in memory. Chain 0 loses its lockup latch, so the
# first clk stage takes the last cfg_clk stage directly. Chain 5 skips its
# first flop, so it is one stage short and its inversion flips. The scan
# ports have buffers of their own, and hold repair can put delay cells
# (HB*) ahead of them, so the chain starts behind those.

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
for {set level 0} {$level < 8 && ![info exists head]} {incr level} {
  foreach iterm [$head_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set head [$iterm getInst]
    }
  }
  if {[info exists head]} break
  foreach iterm [$head_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set head_net $next
}
foreach iterm [[[$head findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $head_net
  }
}
