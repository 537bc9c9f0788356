# ----------------------------------------------------------------------------
# eco_reroute.tcl  New guides for the nets of the parity ECO's route violations
# ----------------------------------------------------------------------------
# Reads ECO_IN.odb and the router's report ECO_DRC from the reports, and
# writes ECO_OUT.odb, in which every signal net named in a violation has no
# wire and new guides. Held wires are fixed for the router, so it cannot
# mend a violation against one (31 of 45 on be-9's copy lay so), and the
# next round routes these nets alone. The incremental global route runs in
# a session of its own: started after a detailed route in the same
# session, its guides missed the nets' pins (DRT-0218).

source [file join [file dirname [info script]] eco_session.tcl]

# The signal nets of the router's violations, from its report.
proc eco_violation_nets {} {
  global block
  set nets [dict create]
  set file [open $::env(REPORTS_DIR)/$::env(ECO_DRC)]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line all sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^(net|iterm):(.+)$} $source all kind name]} continue
      # The database keeps the brackets of a bus escaped, and the report
      # prints a name either way.
      set net NULL
      foreach form [list $name [regsub -all {\\?([][])} $name {\\\1}] [string map {\\ ""} $name]] {
        if {$kind eq "net"} {
          set net [$block findNet $form]
        } else {
          set slash [string last / $form]
          set inst [$block findInst [string range $form 0 [expr {$slash - 1}]]]
          if {$inst ne "NULL"} {
            set net [[$inst findITerm [string range $form [expr {$slash + 1}] end]] getNet]
          }
        }
        if {$net ne "NULL"} break
      }
      if {$net eq "NULL"} {
        error "eco: violation source $source not found"
      }
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  return $nets
}

set nets [eco_violation_nets]
puts "eco: [dict size $nets] nets of the violations in $::env(ECO_DRC) routed again"
puts $report "$::env(ECO_OUT) nets of the violations routed again  [dict size $nets]"
eco::reroute $nets
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
