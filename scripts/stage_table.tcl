# Setup and hold slack of every endpoint as the layout stages read them: the
# timing ECO's database (STAGE) with both modes at both corners in one
# session, on the stage's extracted parasitics (PARASITICS), the worst of
# the functional scenes. Writes REPORT in the form of scripts/timing_table.tcl.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl
set with_rvt 0
source $flow_dir/modes.tcl
open_timed_stage $::env(STAGE)
read_spef $::env(PARASITICS)
dict for {mode sdc} $mode_sdc {
  read_mode $mode $sdc
}

set report [open $::env(REPORT) w]
puts $report "pin,setup_ps,hold_ps"
set count 0
foreach pin [sta::endpoints] {
  set row [get_full_name $pin]
  foreach side {max min} scene {ss ff} {
    set worst ""
    foreach path_end [find_timing_paths -to $pin -path_delay $side -corner $scene] {
      set worst [format %.3f [expr {[$path_end slack] * 1e12}]]
    }
    append row "," $worst
  }
  puts $report $row
  incr count
}
close $report
puts "stage_table: $count endpoints"
