# Floorplan

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints
require_constrained_endpoints

# Core size from the netlist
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
set site NULL
foreach library [[ord::get_db] getLibs] {
  if {[set found [$library findSite $site_name]] ne "NULL"} {
    set site $found
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($netlist_cell_area + $netlist_macro_area) / $core_utilization}]
set core_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_aspect * $core_width / $macro_grid_y) * $macro_grid_y}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $netlist_cell_area $netlist_macro_area $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# Taps and end caps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pdn.tcl
source $flow_dir/scan_swap.tcl

require_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
save_stage floorplan
report_stage floorplan
