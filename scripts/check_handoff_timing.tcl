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
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
  -unconstrained_endpoints -loops -generated_clocks

# The spare registers have their clock tied low by design, so they are the
# only unclocked register pins allowed.
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked [sta::redirect_string_end]
set spare_clock_pins 0
foreach line [split $unclocked "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "*unclocked register/latch pins*" $line]} {
    continue
  }
  if {![string match "${spare_prefix}*/CLK" $line]} {
    puts "FAIL unclocked register pin $line is not a spare register's clock"
    exit 1
  }
  incr spare_clock_pins
}
puts "$spare_clock_pins unclocked register pins, all spare registers' clocks"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# No port may read more slack than under the committed constraints. The
# resolved numbers are rounded to 0.001 ps, and a path carries at most three of
# them (an input delay, an output delay and a bound), so 0.005 ps covers that
# rounding. The timer keeps times in single precision, so the same slack
# read in two sessions differs by a few units in its last place, which at the
# 10 ns of shift mode is about 0.001 ps each; one part per million of the
# slack covers that (0.009 ps at 9 ns, under 0.001 ps below 1 ns). A tighter
# port is allowed and noted.
set tolerance 0.005
set relative_tolerance 1e-6
set failures 0
set tighter 0
set compared 0
set handle [open $::env(PORT_SLACK)]
foreach line [split [string trim [read $handle]] "\n"] {
  if {[llength $line] != 3} {
    puts "FAIL unreadable line in $::env(PORT_SLACK): $line"
    incr failures
    continue
  }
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
    if {![string is double -strict $measured] || ![string is double -strict $expected]} {
      puts "FAIL $name slack_$side reads $measured ps, $expected ps under the committed constraints"
      incr failures
      continue
    }

    # An unconstrained port reads INF or a huge number, which counts as endless.
    lassign [lmap value [list $measured $expected] {
      expr {abs($value) < 1e6 ? $value : ($value > 0 ? "Inf" : "-Inf")}
    }] measured expected
    if {$measured == $expected} {
      continue
    }
    set difference [expr {$measured - $expected}]
    set allowed [expr {$tolerance + $relative_tolerance * abs($expected)}]
    if {$difference > $allowed} {
      puts "FAIL $name slack_$side $measured ps, looser than $expected ps under the committed constraints"
      incr failures
    } elseif {$difference < -$allowed} {
      puts "note: $name slack_$side $measured ps, tighter than $expected ps under the committed constraints"
      incr tighter
    }
  }
}
close $handle
puts "$compared port slacks compared, $tighter tighter than the committed constraints, $failures failures"
if {$compared == 0 || $failures > 0} {
  exit 1
}
