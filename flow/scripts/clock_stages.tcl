# ----------------------------------------------------------------------------
# clock_stages.tcl  Clock arrivals and delay stages for port registers
# ----------------------------------------------------------------------------

namespace eval cts {}

proc cts::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock arrival of every clk register pin at one corner, and their mean,
# which the port budgets count from.
proc cts::arrivals {{corner slow}} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [sta::sta_to_db_pin $pin] [dict get $corners $corner]
  }
  set sum 0.0
  dict for {iterm time} $arrivals {
    set sum [expr {$sum + $time}]
  }
  return [list $arrivals [expr {$sum / [dict size $arrivals]}]]
}

# A port register behind a clock gate is moved with its gate: the gate's
# clock pin is the sink that changes nets, and the whole gated branch, with
# any other registers on it, shifts by the same step.
proc cts::gate_sink {clock_pin} {
  set net [$clock_pin getNet]
  for {set level 0} {$level < 10} {incr level} {
    set source [cts::driver $net]
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set sink [$inst findITerm CLK]
      set source [cts::driver [$sink getNet]]
      if {$source ne "" && [regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
        return $sink
      }
      return ""
    } else {
      return ""
    }
  }
  return ""
}

# One buffer between a clock net and some of its sinks
proc cts::stage {block master input name x y sinks} {
  set buffer [odb::dbInst_create $block $master clkbuf_port_$name]
  set net [odb::dbNet_create $block clknet_port_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  return $net
}
