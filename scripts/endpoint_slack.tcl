# Setup and hold slack of every timing endpoint, and the worst setup slack
# through every SRAM data pin, of a routed layout (DEF) at one corner (CORNER)
# under one constraint file (SDC), on given parasitics (PARASITICS), in a
# timing session as sign-off opens it (flow/session.tcl).
# Writes REPORT as CSV: kind (endpoint, sram_in, sram_out), pin, setup and
# hold slack in ps (empty where none is timed), and for endpoints under
# STARTS_BELOW ps of setup slack (default 100) the startpoint of the worst path.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl
source $flow_dir/session.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set starts_below [expr {[info exists ::env(STARTS_BELOW)] ? $::env(STARTS_BELOW) : 100}]
open_session $::env(DEF) $corner $::env(SDC) $::env(PARASITICS)
foreach {clock pin} [session_references] {
  puts "reference $clock $pin"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc ps_or_empty {pin side} {
  set seconds [pin_slack $pin $side]
  if {$seconds eq ""} {
    return ""
  }
  return [format %.3f [expr {$seconds * 1e12}]]
}

# Startpoints of the worst paths of the endpoints near the limit
set start_of [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $starts_below] {
  dict set start_of [plain_name [$path_end pin]] [plain_name [[[$path_end path] start_path] pin]]
}

set sram_pins [dict create]
foreach cell [get_cells *] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ne $sram_clock_pin} {
      dict set sram_pins [plain_name $pin] [list $pin [get_property $pin direction]]
    }
  }
}

set report [open $::env(REPORT) w]
puts $report "kind,pin,setup_ps,hold_ps,start"
set count 0
foreach pin [sta::endpoints] {
  set name [plain_name $pin]
  set kind endpoint
  if {[dict exists $sram_pins $name]} {
    set kind sram_in
  }
  set start ""
  if {[dict exists $start_of $name]} {
    set start [dict get $start_of $name]
  }
  puts $report "$kind,$name,[ps_or_empty $pin max],[ps_or_empty $pin min],$start"
  incr count
}
set outputs 0
dict for {name entry} $sram_pins {
  lassign $entry pin direction
  if {$direction eq "output"} {
    puts $report "sram_out,$name,[ps_or_empty $pin max],[ps_or_empty $pin min],"
    incr outputs
  }
}
close $report
puts "endpoint_slack: $count endpoints, $outputs SRAM outputs"
if {$count == 0 || $outputs == 0} {
  error "endpoint_slack: no endpoint or no SRAM output found"
}
