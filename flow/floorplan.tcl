# Floorplan

source [file join [file dirname [info script]] common.tcl]
# repairs may take every flavour (flow/config.tcl)
set with_rvt 0

read_physical_libraries
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints
require_constrained_endpoints

# Starting utilization in the frozen outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set netlist_cell_area 0.0
set netlist_macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set netlist_macro_area [expr {$netlist_macro_area + [cell_area $inst]}]
  } else {
    set netlist_cell_area [expr {$netlist_cell_area + [cell_area $inst]}]
  }
}
set start_utilization [expr {($netlist_cell_area + $netlist_macro_area) / ($die_width * $die_height)}]
puts [format "cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, starting utilization %.1f %%" \
  $netlist_cell_area $netlist_macro_area $die_width $die_height [expr {100 * $start_utilization}]]
if {$start_utilization < $start_utilization_min || $start_utilization > $start_utilization_max} {
  error [format "starting utilization %.1f %% is outside %.0f to %.0f %%" [expr {100 * $start_utilization}] \
    [expr {100 * $start_utilization_min}] [expr {100 * $start_utilization_max}]]
}

# The die must fall on whole sites across and on the macro grid upward, or the
# rows and the macro placement no longer line up with its edges.
set site NULL
foreach library [[ord::get_db] getLibs] {
  if {[set found [$library findSite $site_name]] ne "NULL"} {
    set site $found
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
foreach {size step} [list $die_width $site_width $die_height $macro_grid_y] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "die side $size um is not a multiple of $step um"
  }
}
# The core stands back from the north and south edges by an even number of
# rows, so that the rows keep their orientation at the macro grid.
if {abs($core_inset_y / (2 * $row_height) - round($core_inset_y / (2 * $row_height))) > 1e-6} {
  error "core inset $core_inset_y um is not a whole number of row pairs"
}
set core_x 0.0
set core_y $core_inset_y
set core_width $die_width
set core_height [expr {$die_height - 2 * $core_inset_y}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# Taps and end caps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pdn.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/spares.tcl

require_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
save_stage floorplan
report_stage floorplan
set summary [open [stage_dir floorplan]/summary.txt a]
puts $summary [format "start_utilization %.1f %%" [expr {100 * $start_utilization}]]
close $summary
