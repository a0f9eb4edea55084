# Worst setup slack through each cell of a routed layout (DEF), at one corner
# (CORNER, default ss) under one constraint file (SDC), on given parasitics
# (PARASITICS), in a timing session as sign-off opens it (flow/session.tcl).
# Writes REPORT as CSV: instance, worst slack in ps over all of the cell's
# pins, empty where no pin is timed.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl
source $flow_dir/session.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
open_session $::env(DEF) $corner $::env(SDC) $::env(PARASITICS)
report_worst_slack -max -digits 1

# The timer gives the SRAMs no macro flag, so they are told by their master.
set report [open $::env(REPORT) w]
puts $report "instance,worst_slack_ps"
set timed 0
set untimed 0
foreach cell [get_cells *] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    set slack [pin_slack $pin max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    incr untimed
    puts $report "[string map {\\ {}} [get_full_name $cell]],"
  } else {
    incr timed
    puts $report "[string map {\\ {}} [get_full_name $cell]],[format %.3f [expr {$worst * 1e12}]]"
  }
}
close $report
puts "cell_slack: $timed cells timed, $untimed without a timed pin"
if {$timed == 0} {
  error "cell_slack: no cell has a timed pin"
}
