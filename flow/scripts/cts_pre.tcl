# ----------------------------------------------------------------------------
# cts_pre.tcl  Clock wire model and macro clock pins before the tree
# ----------------------------------------------------------------------------
# ORFS sources this file inside a procedure, so the macro list that the
# post-tree step needs lives in the cts namespace.

namespace eval cts {
  variable macros {}
  variable clock_net ""
}

# ---------------------------------------------------------------- clock wire model
# The platform models clock wires at 51 ohm/um. The tree is routed on M4 and
# above, and M5 is the layer it mostly takes.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- macro clock pins
# The tree builder would give the 14 macros a tree of their own and clock
# them well ahead of the flops that feed them, which costs many hold buffers
# on their inputs. Their clock pins are taken off the net here and hung on
# the register tree once it is built.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 930 "macro [$inst getName] ([$master getName]) has no connected clk pin"
  }
  set net [$pin getNet]
  if {$cts::clock_net eq ""} {
    set cts::clock_net [$net getName]
  } elseif {$cts::clock_net ne [$net getName]} {
    utl::error FLW 931 "macro [$inst getName] is clocked by [$net getName], not $cts::clock_net"
  }
  $pin disconnect
  lappend cts::macros [$inst getName]
}
if {![llength $cts::macros]} {
  utl::error FLW 932 "no macro found for the clock tree"
}
puts "cts: [llength $cts::macros] macro clock pins taken off $cts::clock_net"
