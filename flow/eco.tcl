# Timing ECO on the routed layout

source [file join [file dirname [info script]] common.tcl]
# repairs may take every flavour (flow/config.tcl)
set with_rvt 0
source $flow_dir/modes.tcl
source $flow_dir/hooks.tcl
open_timed_stage route
tool_hook port_buffers
set dir [stage_dir eco]
set block [ord::get_db_block]

# Violations on extracted wires, as sign-off sees them

proc violations {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  tee -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set limit_count [regexp -all -line {\(VIOLATED\)} $limits]
  return [list $setup $hold $limit_count]
}

extract_and_read $dir/before.spef
lassign [violations] setup_before hold_before limits_before
puts [format "before: setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations" $setup_before $hold_before $limits_before]

# Repairs keep every buffer that they find, since the port buffers are among
# them and sign-off asks for one at each port.
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin || $limits_before > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  if {$limits_before > 0} {
    repair_design
  }
  if {$setup_before < $eco_setup_margin} {
    raise_rvt $register_raise_margin 1
    tool_hook eco_repair
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
  }
  raise_rvt $rvt_raise_margin
  if {$hold_before < $eco_hold_margin} {
    repair_hold $eco_hold_margin
  }
  repair_design -slew_margin $eco_slew_margin
  join_regions
  detailed_placement
  check_placement

  # Wires of every net on a new, moved or resized cell are taken up, and the
  # router lays them again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched $net 1
        }
      }
    }
  }
  foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "[dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $dir/drc.rpt -verbose 1
  require_supplies
}

save_stage eco

extract_and_read $dir/narthex_seq.spef
lassign [violations] setup_after hold_after limits_after
puts [format "after: setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations" $setup_after $hold_after $limits_after]
summarize_stage eco
set summary [open $dir/summary.txt a]
puts $summary [format "%-20s setup %.1f hold %.1f limits %d" eco_before $setup_before $hold_before $limits_before]
puts $summary [format "%-20s setup %.1f hold %.1f limits %d" eco_after $setup_after $hold_after $limits_after]
close $summary
