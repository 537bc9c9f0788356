# ----------------------------------------------------------------------------
# eco_parity.tcl  Parity change as an ECO on the frozen routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_start.odb 5_4_eco_start.sdc
source [file join [file dirname [info script]] stage_figures.tcl]
source [file join [file dirname [info script]] eco_logic.tcl]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Same routing layers and adjustments as the global-route stage.
source [file join [file dirname [info script]] global_route_pre.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/5_4_eco_parity.rpt w]
set eco::report $report
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_start.spef
}
lassign [figures::cells] start_count start_area
figures::report "eco start"

# ---------------------------------------------------------------- snapshot
# Signal nets by their pins, without the fill.
remove_fillers

set net_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [eco::net_pins $net]
  }
}

eco::index_registers

proc eco_true {name} {
  return [eco::gate INVx1_ASAP7_75t_R [list A [eco::qn $name]]]
}

proc eco_d {name} {
  return [eco::iterm [eco::register $name] D]
}

# Functional endpoints of a net, by instance name
proc eco_endpoints {net keep {drop {}}} {
  set result {}
  foreach iterm [eco::endpoints $net] {
    set name [[$iterm getInst] getName]
    if {[[$iterm getMTerm] getName] in {SI SE}} continue
    if {![string match $keep $name]} continue
    set dropped 0
    foreach pattern $drop {
      if {[string match $pattern $name]} {
        set dropped 1
      }
    }
    if {!$dropped} {
      lappend result $iterm
    }
  }
  return $result
}

set ways {u_way4k_0 u_way4k_1 u_way4k_2 u_way4k_3 u_way64k_0 u_way64k_1 u_way64k_2 u_way64k_3 u_way2m_0 u_way2m_1}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Register fields used below: l1_enable is bit 2 of the control register,
# and op_p1 and op_p2 hold l1_op_t, whose lookup_l1 is bit 48 and
# fill_write bit 12.
set l1_enable   u_regs.control\[2\]
set lookup_l1   u_issue.op_p1\[48\]
set fill_write  u_select.op_p2\[12\]
set seq_idle    u_issue.seq_idle
set seq_drain   u_issue.seq_drain
set seq_probe   u_issue.seq_probe
set seq_sweep   u_issue.seq_sweep
set write_pending [eco::first {u_issue.write_pending u_issue.probe_write}]
set seq_clear_l0  [eco::first {u_issue.seq_clear_l0 u_issue.l0_inv_valid}]

# ---------------------------------------------------------------- miss buffer
# The L1 bit of each miss slot holds force_l1 alone.
set slots {}
foreach port {u_lsu u_tex} {
  foreach slot {0 1} {
    lappend slots [eco_d $port.miss_slot_l1\[$slot\]]
  }
}
eco::substitute "miss slot L1 bit" [eco::qn $l1_enable] [eco::tie 1] $slots

# ---------------------------------------------------------------- macro enables
# Every granted lookup reads the macros.
set enables {}
foreach macro $macros {
  lappend enables [eco::iterm $macro ce_in]
}
foreach port {u_lsu u_tex} {
  eco::substitute "macro enable, $port lookup" [eco::qn $port.miss_slot_l1\[0\]] [eco::tie 0] $enables
}

# ---------------------------------------------------------------- P1 compare
# compare_lookup and lookup_read take l1_enable beside op_p1.lookup_l1.
set lookup_l1_net [eco::qn $lookup_l1]
set either_low [eco::gate AND2x2_ASAP7_75t_R [list A $lookup_l1_net B [eco::qn $l1_enable]]]
eco::substitute "compare_lookup" $lookup_l1_net $either_low \
  [eco_endpoints $lookup_l1_net * [list u_select.op_p2*]]

# A replay woken by a good fill goes on to P2 in op_p2.fill_write.
set lookup_read_d [[eco_d u_select.lookup_read] getNet]
eco::insert [eco_d $fill_write] AO21x1_ASAP7_75t_R B \
  [list A1 $lookup_read_d A2 [eco_true $lookup_l1]]

# ---------------------------------------------------------------- way registers
# A parity error is also marked in the way's match register.
foreach way $ways {
  set parity_d [[eco_d $way.parity_error] getNet]
  eco::insert [eco_d $way.inv_match] OR2x2_ASAP7_75t_R A [list B $parity_d]
}

# ---------------------------------------------------------------- P2 valid bits
# A way read with a parity error is recorded as invalid.
foreach way $ways {
  set entry_valid [eco::qn $way.entry_valid]
  set replacement [eco::gate OR2x2_ASAP7_75t_R [list A $entry_valid B [eco_true $way.inv_match]]]
  eco::substitute "valid bit, $way" $entry_valid $replacement \
    [eco_endpoints $entry_valid u_resolve.*]
}

# ---------------------------------------------------------------- P2 response
# A parity error answers the port and marks P3 only on a replay. Where it
# does, lookup_read is taken as low when a way reads a parity error and
# op_p2.fill_write is low, which leaves hit unchanged. The event counters,
# the valid bits and the clear keep lookup_read.
set errors {}
foreach way $ways {
  lappend errors [eco::qn $way.parity_error]
}
set none_low [eco::gate AND5x1_ASAP7_75t_R [list A [lindex $errors 0] B [lindex $errors 1] \
  C [lindex $errors 2] D [lindex $errors 3] E [lindex $errors 4]]]
set none_high [eco::gate AND5x1_ASAP7_75t_R [list A [lindex $errors 5] B [lindex $errors 6] \
  C [lindex $errors 7] D [lindex $errors 8] E [lindex $errors 9]]]
set any_error [eco::gate NAND2x1_ASAP7_75t_R [list A $none_low B $none_high]]
set lookup_read [eco::qn u_select.lookup_read]
set replacement [eco::gate AO21x1_ASAP7_75t_R [list A1 [eco::qn $fill_write] A2 $any_error B $lookup_read]]
eco::substitute "parity fault" $lookup_read $replacement \
  [eco_endpoints $lookup_read * [list u_regs.* u_issue.* u_resolve.mq_miss_valid_bits*]]

# ---------------------------------------------------------------- match valid
# Every lookup that read the L1 passes its way marks to the issue stage.
# The change is made at the root of inv_match_valid, behind its buffers
# and inverters, so that both polarities of it follow.
set root [eco::net inv_match_valid]
set inverted 0
while {1} {
  set driver [eco::driver $root]
  set master_name [[[$driver getInst] getMaster] getName]
  if {[regexp {^INV} $master_name]} {
    set inverted [expr {!$inverted}]
  } elseif {![regexp {^(BUF|HB)} $master_name]} {
    break
  }
  set root [[lindex [eco::inputs [$driver getInst]] 0] getNet]
}
if {$inverted} {
  set replacement [eco::gate AND2x2_ASAP7_75t_R [list A $root B $lookup_read]]
} else {
  set replacement [eco::gate OR2x2_ASAP7_75t_R [list A $root B [eco_true u_select.lookup_read]]]
}
eco::substitute "inv_match_valid" $root $replacement [eco_endpoints $root *]

# ---------------------------------------------------------------- capture mask
# Large-page marks above set 127 are dropped only in the probe state.
set probe [eco_true $seq_probe]
set captured_set [eco::net u_issue.captured_set\[7\]]
set masks {}
foreach way {4 5 6 7 8 9} {
  lappend masks [eco_d u_issue.match_q\[$way\]]
}
lappend masks [eco_d $write_pending]
eco::substitute "capture mask" $captured_set \
  [eco::gate AND2x2_ASAP7_75t_R [list A $captured_set B $probe]] $masks

# ---------------------------------------------------------------- sequencer
# accept and the return to idle take idle_or_clear for seq_idle. A parity
# clear (write_pending outside drain and probe) counts as idle.
set idle_low [eco::gate OA21x2_ASAP7_75t_R [list A1 [eco::qn $write_pending] \
  A2 [eco::gate NAND2x1_ASAP7_75t_R [list A [eco::qn $seq_drain] B [eco::qn $seq_probe]]] \
  B [eco::qn $seq_idle]]]
eco::substitute "idle_or_clear" [eco::qn $seq_idle] $idle_low [list \
  [eco_d $seq_idle] [eco_d $seq_drain] [eco::iterm [eco::instance u_issue.u_request_gate.u_icg] ENA]]

# A clear due holds seq_idle low for its cycle.
set clear_due [[eco_d $write_pending] getNet]
eco::insert [eco_d $seq_idle] AND2x2_ASAP7_75t_R A \
  [list B [eco::gate INVx1_ASAP7_75t_R [list A $clear_due]]]

# inv_busy is read from the other states.
set states_low_a [eco::gate AND2x2_ASAP7_75t_R [list A [eco::qn $seq_drain] B [eco::qn $seq_clear_l0]]]
set states_low_b [eco::gate AND2x2_ASAP7_75t_R [list A [eco::qn $seq_probe] B [eco::qn $seq_sweep]]]
set busy [eco::gate NAND2x1_ASAP7_75t_R [list A $states_low_a B $states_low_b]]
eco::substitute "inv_busy" [eco::qn $seq_idle] $busy \
  [eco_endpoints [eco::qn $seq_idle] u_regs.rdata*]

# ---------------------------------------------------------------- set addresses
# Outside the probe state the probe term of each address carries the
# clear's set instead. With seq_probe low, scope_q is taken as page scope
# and vpn_q[k] as write_pending && clear_vpn[k], so that the term becomes
# the clear term. The reset walk's term keeps set_count.
set addresses {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[string match addr_in* [[$iterm getMTerm] getName]]} {
      lappend addresses $iterm
    }
  }
}
set probe_low [eco::qn $seq_probe]
foreach bit {0 1} {
  set scope [eco::qn u_issue.scope_q\[$bit\]]
  eco::substitute "address scope_q\[$bit\]" $scope \
    [eco::gate OR2x2_ASAP7_75t_R [list A $scope B $probe_low]] $addresses
}
set no_write [eco::gate AND2x2_ASAP7_75t_R [list A $probe_low B [eco::qn $write_pending]]]
for {set bit 0} {$bit < 16} {incr bit} {
  set vpn [eco::qn u_issue.vpn_q\[$bit\]]
  set clear_vpn [eco::qn [eco::first [list u_resolve.vpn_p3\[$bit\] u_resolve.l0_write_vpn\[$bit\] \
    u_resolve.mq_miss_vpn\[$bit\]]]]
  set replacement [eco::gate AO221x1_ASAP7_75t_R [list A1 $probe A2 $vpn \
    B1 $probe_low B2 $clear_vpn C $no_write]]
  eco::substitute "address vpn_q\[$bit\]" $vpn $replacement $addresses
}

# ---------------------------------------------------------------- sweep
set removed [eco::sweep]
puts "eco: [llength $removed] frozen cells left without a load and removed"
foreach entry $removed {
  puts $report "removed  [lindex $entry 0]  [lindex $entry 1]"
}

# The removed cells are the only frozen cells that the ECO takes out. Their
# names are written in the form of the [frozen] table's except list.
set names {}
foreach entry $removed {
  lappend names "\"[string map {\\ \\\\ \" \\\"} [lindex $entry 0]]\""
}
set fragment [open $::env(RESULTS_DIR)/5_4_eco_frozen.toml w]
puts $fragment "# Written by flow/scripts/eco_parity.tcl: frozen cells removed"
puts $fragment "\[frozen\]"
puts $fragment "except = \[[join $names {, }]\]"
close $fragment

# ---------------------------------------------------------------- spares
# A new gate takes the nearest free spare of its master within reach, and
# the rest stay new cells beside their logic.
eco::settle $eco::new_cells
set used [eco::use_spares [expr {$::env(ECO_SPARE_REACH) * $dbu}]]
foreach entry $used {
  lassign $entry spare master distance
  puts $report [format "spare  %-14s %-22s %6.1f um from its place" $spare $master [expr {double($distance) / $dbu}]]
}
foreach inst $eco::new_cells {
  puts $report "new  [$inst getName]  [[$inst getMaster] getName]"
}
puts "eco: [llength $used] spare gates used, [llength $eco::new_cells] new cells"

# ---------------------------------------------------------------- placement
# Only new cells move in legalisation.
eco::legalise

# ---------------------------------------------------------------- timing of the new cells
# The new gates are made as x1 or x2 cells of the spare set's flavour. On
# be-9's database, routed and extracted so, the parity fault's gates put
# setup at SS to -149.0 ps (an x1 AND4 copy driving 23 fF, 134 ps), and the
# set-address term from the P3 VPN registers straight to the macros'
# addr_in put hold at FF to -4.0 ps. They are sized and buffered here on
# placement-estimated parasitics (eco::size, eco::hold_buffers), and again
# on the extracted database after routing. Only new cells move in the
# second legalisation.
# The sizing margin allows for the step from placement estimates to the
# routed and extracted database: be-9's setup at SS read +17.0 ps at global
# route and -11.0 ps once routed.
estimate_parasitics -placement
eco::size [expr {$::env(ECO_SETUP_MARGIN) + 30}] $::env(ECO_HOLD_MARGIN)
eco::hold_buffers $::env(ECO_HOLD_MARGIN) $::env(HOLD_BUF_CELL) 4 {
  eco::legalise
  estimate_parasitics -placement
}
eco::legalise
estimate_parasitics -placement
puts [format "eco: estimated at placement, setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]

lassign [figures::cells] count area
set growth [expr {100.0 * ($area - $start_area) / $start_area}]
puts [format "eco: cell area %.1f um2 against %.1f um2 frozen, %+.2f%%" $area $start_area $growth]
puts $report [format "cell area  %.2f um2  frozen %.2f um2  growth %+.3f%%" $area $start_area $growth]

# ---------------------------------------------------------------- nets routed again
# Nets whose pins changed, and the new ones, get guides (eco::reroute).
set nets [eco::changed_nets $net_pins [dict create]]
puts "eco: [dict size $nets] nets routed again"
puts $report "nets routed again  [dict size $nets]"
eco::reroute $nets

# The router runs as a stage of its own, on the database with its guides.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_parity.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_parity.sdc
close $report
