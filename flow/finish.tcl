# Fill and final views

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/modes.tcl
open_timed_stage recover
set dir [stage_dir final]

# Every row is filled, so that each n-well reaches a tap. The placer fills
# beside each cell with a filler of the cell's threshold implant, and the
# leakage recovery has put RVT cells into the rows, so the kit's RVT fillers
# join the list of the settings.
filler_placement [concat $filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}]
check_placement
require_supplies

save_stage final

# Timing on extracted wires
extract_and_read $dir/narthex_seq.spef
summarize_stage final
