# Detailed placement with repairs

source [file join [file dirname [info script]] common.tcl]
# repairs may take every flavour (flow/config.tcl)
set with_rvt 0
source $flow_dir/hooks.tcl
open_stage scan
tool_hook port_buffers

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
