# Worst setup slack through each cell of a routed layout, at one corner
# (CORNER, default ss) under one constraint file (SDC), on given parasitics
# (PARASITICS, or 'estimate' from the placement). Writes REPORT as CSV: instance, worst slack in ps over all of
# the cell's pins, empty where no pin is timed.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
source [file join [file dirname [info script]] one_corner.tcl]
if {$::env(PARASITICS) eq "estimate"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(PARASITICS)
  # Port budgets count from the mean clock arrival, picked when the
  # constraints are read, so they are read again on the parasitics.
  read_sdc $::env(SDC)
}
report_worst_slack -max -digits 1

set report [open $::env(REPORT) w]
puts $report "instance,worst_slack_ps"
set timed 0
set untimed 0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    continue
  }
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || [string match -nocase "*inf*" $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    incr untimed
  } else {
    incr timed
  }
  puts $report "[string map {\\ {}} [get_full_name $cell]],$worst"
}
close $report
puts "cell_slack: $timed cells timed, $untimed without a timed pin"
if {$timed == 0} {
  error "cell_slack: no cell has a timed pin"
}
