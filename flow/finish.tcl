# Fill and final views

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/modes.tcl
open_timed_stage recover
set dir [stage_dir final]

# Every row is filled, so that each n-well reaches a tap.
filler_placement $filler_cells
check_placement
require_supplies

save_stage final

# Timing on extracted wires
extract_and_read $dir/narthex_seq.spef
summarize_stage final
