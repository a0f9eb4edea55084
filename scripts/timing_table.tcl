# Setup and hold slack of every endpoint of a layout, in a session of one
# corner (CORNER) and one constraint file (SDC) on given parasitics
# (PARASITICS), opened as the flow's timing sessions open it. Writes REPORT
# as CSV, with the registers that the constraints picked for the port budgets.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl
source $flow_dir/session.tcl

open_session $::env(LAYOUT) $::env(CORNER) $::env(SDC) $::env(PARASITICS)

proc ps_or_empty {seconds} {
  if {$seconds eq "" || abs($seconds) > 1e-6} {
    return ""
  }
  return [format %.3f [expr {$seconds * 1e12}]]
}

set report [open $::env(REPORT) w]
foreach {clock pin} [session_references] {
  puts $report "# reference $clock $pin"
}
puts $report "pin,setup_ps,hold_ps"
set count 0
foreach pin [sta::endpoints] {
  puts $report "[get_full_name $pin],[ps_or_empty [pin_slack $pin max]],[ps_or_empty [pin_slack $pin min]]"
  incr count
}
close $report
puts "timing_table: $count endpoints"
if {$count == 0} {
  error "timing_table: no endpoint"
}
