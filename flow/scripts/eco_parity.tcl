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

# Register fields used below: op_p1 and op_p2 hold l1_op_t, whose
# fill_write is bit 12, warp bits 105 to 101 and port bit 106.
set fill_write  u_select.op_p2\[12\]
set op_warp {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend op_warp u_issue.op_p1\[[expr {101 + $bit}]\]
}
set op_port u_issue.op_p1\[106\]
set seq_idle    u_issue.seq_idle
set seq_drain   u_issue.seq_drain
set seq_probe   u_issue.seq_probe
set seq_sweep   u_issue.seq_sweep
set write_pending [eco::first {u_issue.write_pending u_issue.probe_write}]
set seq_clear_l0  [eco::first {u_issue.seq_clear_l0 u_issue.l0_inv_valid}]
set miss_p3       [eco::first {u_resolve.miss_p3 u_resolve.mq_miss_valid}]
set port_p3       [eco::first {u_resolve.port_p3 u_resolve.mq_miss_port}]
set warp_p3 {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend warp_p3 [eco::first [list u_resolve.warp_p3\[$bit\] u_resolve.mq_miss_warp\[$bit\] \
    u_resolve.retry_warp\[$bit\]]]
}

# ---------------------------------------------------------------- wake kind
# A good fill wakes its requests as park_fault value 1, so that
# park_force_l1 is free for the refetch mark. Within bit 0 of every parked
# fault, wake_fault_valid is taken as wake_fault_valid || wake_force_l1 and
# wake_fault[0] as wake_fault_valid ? wake_fault[0] : wake_force_l1.
set kind_bits {}
foreach port {u_lsu u_tex} {
  for {set warp 0} {$warp < 32} {incr warp} {
    lappend kind_bits [eco_d $port.park_fault\[[expr {3 * $warp}]\]]
  }
}
set fault_low [eco::qn u_miss_queue.wake_fault_valid]
set good_low  [eco::qn u_miss_queue.wake_force_l1]
set code_low  [eco::qn u_miss_queue.wake_fault\[0\]]
set fault_high [eco::gate INVx1_ASAP7_75t_R [list A $fault_low]]
set code_replacement [eco::gate AO22x1_ASAP7_75t_R [list A1 $fault_high A2 $code_low \
  B1 $fault_low B2 $good_low]]
eco::substitute "wake kind, fault valid" $fault_low \
  [eco::gate AND2x2_ASAP7_75t_R [list A $fault_low B $good_low]] $kind_bits
eco::substitute "wake kind, code bit 0" $code_low $code_replacement $kind_bits

# ---------------------------------------------------------------- L fault
# A parked fault is bit 1 of f_fault. Every gate that reads f_fault[0]
# reads f_fault[0] && f_fault[1] instead, and the raw bit marks the replay
# of a good fill.
foreach port {u_lsu u_tex} {
  set code_low [eco::qn $port.f_fault\[0\]]
  set fault_low [eco::qn $port.f_fault\[1\]]
  eco::substitute "$port f_fault\[0\]" $code_low \
    [eco::gate OR2x2_ASAP7_75t_R [list A $code_low B $fault_low]] [eco_endpoints $code_low *]
}

# ---------------------------------------------------------------- refetch mark
# park_force_l1 of a warp is set by a P3 miss of the warp that read a
# parity error (write_pending). A pass of the warp in L, which the ENA net
# of its park gate shows, clears it unless the pass keeps it: f_force_l1
# with f_fault == 1, the replay of a good fill that carries the mark. Its D
# input becomes one OAI222 on the inverted P3 decode: low_select, per port,
# holds the miss, its port, warp bits 1..0 and write_pending, and
# high_select warp bits 4..2. The frozen logic that loaded the register
# from the wake is swept.
set warp_low {}
set warp_high {}
foreach name $warp_p3 {
  set low [eco::qn $name]
  lappend warp_low $low
  lappend warp_high [eco::gate INVx1_ASAP7_75t_R [list A $low]]
}
set port_low  [eco::qn $port_p3]
set port_high [eco::gate INVx1_ASAP7_75t_R [list A $port_low]]

# Each decode term is low when its field equals the value, so that the
# OR of the terms is the inverted decode.
proc eco_unequal {highs lows value} {
  set terms {}
  for {set bit 0} {$bit < [llength $highs]} {incr bit} {
    if {($value >> $bit) & 1} {
      lappend terms [lindex $lows $bit]
    } else {
      lappend terms [lindex $highs $bit]
    }
  }
  return $terms
}

set high_select {}
for {set value 0} {$value < 8} {incr value} {
  lassign [eco_unequal [lrange $warp_high 2 4] [lrange $warp_low 2 4] $value] a b c
  lappend high_select [eco::gate OR3x1_ASAP7_75t_R [list A $a B $b C $c]]
}
set index 0
foreach port {u_lsu u_tex} {
  set port_term [expr {$index ? $port_low : $port_high}]
  set woken($port) [eco::gate INVx1_ASAP7_75t_R [list A [eco::qn $port.f_fault\[0\]]]]
  set marked [eco::gate INVx1_ASAP7_75t_R [list A [eco::qn $port.f_force_l1]]]
  set keep_low [eco::gate NAND3x1_ASAP7_75t_R [list A $woken($port) B [eco::qn $port.f_fault\[1\]] C $marked]]
  set low_select {}
  for {set value 0} {$value < 4} {incr value} {
    lassign [eco_unequal [lrange $warp_high 0 1] [lrange $warp_low 0 1] $value] a b
    lappend low_select [eco::gate OR5x1_ASAP7_75t_R [list A [eco::qn $miss_p3] B $port_term \
      C $a D $b E [eco::qn $write_pending]]]
  }
  for {set warp 0} {$warp < 32} {incr warp} {
    set mark $port.park_force_l1\[$warp\]
    set load [[eco::iterm [eco::instance $port.g_warp\[$warp\].u_park_gate.u_icg] ENA] getNet]
    set next [eco::gate OAI222xp33_ASAP7_75t_R [list A1 [lindex $low_select [expr {$warp & 3}]] \
      A2 [lindex $high_select [expr {$warp >> 2}]] B1 [eco::qn $mark] B2 $load \
      C1 [eco::qn $mark] C2 $keep_low]]
    eco::connect [eco_d $mark] $next
  }
  puts $report "refetch mark  $port  32 registers"
  incr index
}

# ---------------------------------------------------------------- miss buffer
# The L1 bit of each miss slot takes f_fault == 1, a replay woken by a good
# fill, in place of f_force_l1.
foreach port {u_lsu u_tex} {
  set slots {}
  foreach slot {0 1} {
    lappend slots [eco_d $port.miss_slot_l1\[$slot\]]
  }
  set good_low [eco::gate NAND2x1_ASAP7_75t_R [list A $woken($port) B [eco::qn $port.f_fault\[1\]]]]
  eco::substitute "$port miss slot L1 bit" [eco::qn $port.f_force_l1] $good_low $slots
}

# ---------------------------------------------------------------- P1 refetch mark
# P1 reads park_force_l1 of the lookup's port and warp, and a lookup that
# reads the L1 with the mark goes on to P2 in op_p2.fill_write. The mux is
# built on the marks' QN nets. For each port and group of four warps,
# group_low is low when warp bits 1..0 select a marked warp of the group,
# and unselect is low when the port and warp bits 4..2 select the group.
# Each OA22 of two groups is low when one of them is both, and the NAND4
# pair and OR2 give the selected mark.
set warp_low {}
set warp_high {}
foreach name $op_warp {
  set low [eco::qn $name]
  lappend warp_low $low
  lappend warp_high [eco::gate INVx1_ASAP7_75t_R [list A $low]]
}
set port_low  [eco::qn $op_port]
set port_high [eco::gate INVx1_ASAP7_75t_R [list A $port_low]]

set low_unselect {}
for {set value 0} {$value < 4} {incr value} {
  lassign [eco_unequal [lrange $warp_high 0 1] [lrange $warp_low 0 1] $value] a b
  lappend low_unselect [eco::gate OR2x2_ASAP7_75t_R [list A $a B $b]]
}
set pairs {}
set index 0
foreach port {u_lsu u_tex} {
  set port_term [expr {$index ? $port_low : $port_high}]
  set terms {}
  for {set group 0} {$group < 8} {incr group} {
    set marks {}
    for {set value 0} {$value < 4} {incr value} {
      lappend marks [eco::qn $port.park_force_l1\[[expr {4 * $group + $value}]\]]
    }
    set half [eco::gate OA22x2_ASAP7_75t_R [list A1 [lindex $low_unselect 2] A2 [lindex $marks 2] \
      B1 [lindex $low_unselect 3] B2 [lindex $marks 3]]]
    set group_low [eco::gate OA221x2_ASAP7_75t_R [list A1 [lindex $low_unselect 0] A2 [lindex $marks 0] \
      B1 [lindex $low_unselect 1] B2 [lindex $marks 1] C $half]]
    lassign [eco_unequal [lrange $warp_high 2 4] [lrange $warp_low 2 4] $group] a b c
    set unselect [eco::gate OR4x1_ASAP7_75t_R [list A $port_term B $a C $b D $c]]
    lappend terms $unselect $group_low
  }
  foreach {a_unselect a_low b_unselect b_low} $terms {
    lappend pairs [eco::gate OA22x2_ASAP7_75t_R [list A1 $a_unselect A2 $a_low B1 $b_unselect B2 $b_low]]
  }
  incr index
}
set refetch [eco::gate OR2x2_ASAP7_75t_R [list \
  A [eco::gate NAND4xp75_ASAP7_75t_R [list A [lindex $pairs 0] B [lindex $pairs 1] C [lindex $pairs 2] D [lindex $pairs 3]]] \
  B [eco::gate NAND4xp75_ASAP7_75t_R [list A [lindex $pairs 4] B [lindex $pairs 5] C [lindex $pairs 6] D [lindex $pairs 7]]]]]

set lookup_read_d [[eco_d u_select.lookup_read] getNet]
eco::insert [eco_d $fill_write] AO21x1_ASAP7_75t_R B [list A1 $lookup_read_d A2 $refetch]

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
