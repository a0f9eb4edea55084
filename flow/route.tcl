# Global and detailed routing

source [file join [file dirname [info script]] common.tcl]
# repairs may take every flavour (flow/config.tcl)
set with_rvt 0
source $flow_dir/hooks.tcl
source $flow_dir/modes.tcl
open_timed_stage cts
tool_hook port_buffers
set dir [stage_dir route]
set block [ord::get_db_block]

# LLR nets
# The bus crosses the block north to south over the macros and the logic, so
# every net from a pin through the three stations to the other pin goes on the
# upper vertical layers.
proc repeater_nets_before {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [is_repeater $inst]} {
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL" && $input ni $nets} {
          lappend nets $input
          lappend pending $input
        }
      }
    }
  }
  return $nets
}

set llr_nets {}
set station [registers_fed_by [port_net llr_in_valid]]
foreach bit [get_ports llr_in_data*] {
  lappend station {*}[registers_fed_by [port_net [get_full_name $bit]]]
}
for {set number 1} {$number <= 3} {incr number} {
  foreach inst $station {
    foreach net [repeater_nets_before [[$inst findITerm D] getNet]] {
      lappend llr_nets [$net getName]
    }
  }
  if {$number < 3} {
    set station [registers_behind $station]
  }
}
foreach bit [get_ports llr_out*] {
  foreach net [repeater_nets_before [port_net [get_full_name $bit]]] {
    lappend llr_nets [$net getName]
  }
}
set llr_nets [get_nets [lsort -unique $llr_nets]]
puts "[llength $llr_nets] LLR nets on $llr_layers"
tool_hook route_llr

# Global route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $dir/congestion.rpt -verbose

# Repair on the global routes
tool_hook route_estimate
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
raise_rvt $register_raise_margin 1
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_hold $hold_margin
join_regions
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $dir/congestion_repaired.rpt
estimate_parasitics -global_routing

# Detailed routing starts only on timing that is nearly met.
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup_worst $hold_worst]
if {$setup_worst < $route_wns_floor || $hold_worst < 0} {
  write_db $dir/global_route.odb
  error [format "timing after global route too far from met: setup %.1f ps, hold %.1f ps" $setup_worst $hold_worst]
}

# Detailed route
detailed_route -output_drc $dir/drc.rpt -verbose 1
set violations 0
if {[file exists $dir/drc.rpt]} {
  set report [open $dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "router violations $violations"
require_supplies

save_stage route

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/narthex_seq.spef
read_spef $dir/narthex_seq.spef
summarize_stage route
set summary [open $dir/summary.txt a]
puts $summary [format "%-20s %d" router_violations $violations]
close $summary
