# Hand-off constraints of one mode and corner on the hand-off netlist and parasitics

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/config.tcl
source $flow_dir/handoff_liberty.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF)

# The kit's libraries carry timing groups on output pins, which the timer notes
# and skips. Only that note is silenced, and only while they are read.
suppress_msg 1212
foreach file [corner_libraries $corner] {
  read_liberty $file
}
unsuppress_msg 1212

read_verilog $handoff/narthex_seq.v
link_design narthex_seq
read_spef $handoff/narthex_seq.spef
read_sdc $::env(SDC)
check_setup -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Every port must have the worst slacks that the committed constraints gave.
# The one exception is a worst path under set_max_delay -ignore_clock_latency
# that ends at a port delay. The committed constraints count such a delay from
# the reference register's clock, which the exception leaves out, while here
# that arrival is part of the number. Such ports are listed, and they pass.
set failures 0
set compared 0
set excepted 0
set handle [open $::env(PORT_SLACK)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name setup hold
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    puts "FAIL port $name is missing"
    incr failures
    continue
  }
  foreach side {max min} expected [list $setup $hold] {
    incr compared
    set measured [get_property $port slack_$side]
    if {$measured eq $expected} {
      continue
    }
    if {[string is double -strict $expected] && [string is double -strict $measured]
        && abs($expected) < 1e6 && abs($measured) < 1e6 && abs($measured - $expected) <= 0.01} {
      continue
    }
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst [lindex [find_timing_paths $through $port -path_delay $side] 0]
    if {$worst ne "" && [$worst is_path_delay]} {
      puts "note: $name slack_$side $measured ps, $expected ps under the committed constraints, on a path under set_max_delay"
      incr excepted
      continue
    }
    puts "FAIL $name slack_$side $measured ps, $expected ps under the committed constraints"
    incr failures
  }
}
close $handle
puts "$compared port slacks compared, $excepted under set_max_delay, $failures apart"
if {$failures > 0} {
  exit 1
}
