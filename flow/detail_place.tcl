# Detailed placement with repairs

source [file join [file dirname [info script]] common.tcl]
open_stage scan

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
join_regions
detailed_placement
check_placement
require_supplies

save_stage detail
report_stage detail
