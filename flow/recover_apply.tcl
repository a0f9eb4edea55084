# The recovery's flavour changes, put into the layout's database

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/recover_rules.tcl
read_db $build_dir/eco/narthex_seq.odb
add_rvt_cells
set dir [stage_dir recover]

set handle [open $dir/moves.tsv]
gets $handle header
if {$header ne "instance\tfrom\tto"} {
  error "$dir/moves.tsv: unexpected header $header"
}
set moves {}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name from to
  set inst [find_inst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "moves.tsv: $name is not $from in the timing ECO's layout"
  }
  if {[[[ord::get_db] findMaster $to] getWidth] != [[$inst getMaster] getWidth]} {
    error "moves.tsv: $to is not as wide as $from"
  }
  lappend moves $name $to
}
close $handle
puts "[apply_moves $moves] flavour changes"

save_stage recover
