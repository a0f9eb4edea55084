# The port reading of the recovery with and without the constraints read
# again: a session of the timing ECO's layout (LAYOUT) at SS takes the
# recovery's moves (MOVES) and writes its endpoint table as it stands
# (STALE), then reads the constraints again and writes it once more (FRESH).
# A table's reference lines name the registers that a reading of the
# constraints would pick on the layout in hand; the register that the stale
# reading counts from is printed before the moves.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl
source $flow_dir/session.tcl
source $flow_dir/recover_rules.tcl

open_session $::env(LAYOUT) ss $::env(SDC) $::env(PARASITICS)
puts "constraints read before the moves count from: [session_references]"
set handle [open $::env(MOVES)]
gets $handle
set moves {}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name from to
  lappend moves $name $to
}
close $handle
puts "[apply_moves $moves] moves"
write_table $::env(STALE)
session_constraints $::env(SDC)
puts "constraints read after the moves count from: [session_references]"
write_table $::env(FRESH)
