# ----------------------------------------------------------------------------
# reset_outputs_ungated.tcl  lsu_req_ready without its reset gate
# ----------------------------------------------------------------------------
# The gate that joins the ready register and the core reset ahead of
# lsu_req_ready gets the register's net on every input, so that the output
# follows the register alone.

proc single_input_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend result $iterm
    }
  }
  return $result
}

# Back through buffers to the first cell with two inputs
set block [ord::get_db_block]
set net   [[$block findBTerm lsu_req_ready] getNet]
set gate  [single_input_driver $net]
while {$gate ne "" && [llength [signal_inputs $gate]] == 1} {
  set gate [single_input_driver [[lindex [signal_inputs $gate] 0] getNet]]
}
if {$gate eq ""} {
  error "reset outputs edit: no gate ahead of lsu_req_ready"
}

# The input whose cone of one-input cells reaches the ready register
set ready ""
foreach iterm [signal_inputs $gate] {
  set driver [single_input_driver [$iterm getNet]]
  for {set depth 0} {$depth < 8 && $driver ne ""} {incr depth} {
    if {[string match *req_ready* [$driver getName]]} {
      set ready [$iterm getNet]
      break
    }
    set inputs [signal_inputs $driver]
    if {[llength $inputs] != 1} break
    set driver [single_input_driver [[lindex $inputs 0] getNet]]
  }
  if {$ready ne ""} break
}
if {$ready eq ""} {
  error "reset outputs edit: no input of [$gate getName] reaches the ready register"
}
foreach iterm [signal_inputs $gate] {
  if {[$iterm getNet] ne $ready} {
    $iterm disconnect
    $iterm connect $ready
  }
}
puts "reset outputs edit: every input of [$gate getName] ([[$gate getMaster] getName]) on [$ready getName]"
