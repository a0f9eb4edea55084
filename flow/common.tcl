# Steps shared by the layout stages

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/netlist.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

proc stage_dir {stage} {
  global build_dir
  file mkdir $build_dir/$stage
  return $build_dir/$stage
}

# The flavours that a stage reads: all three in every stage
proc stage_flavors {} {
  return [expr {$::with_rvt ? $::vt_flavors : $::layout_vt_flavors}]
}

proc read_libraries {} {
  global lib_dir corner_tags macro_masters
  define_corners {*}[dict keys $corner_tags]
  dict for {corner tag} $corner_tags {
    foreach flavor [stage_flavors] {
      foreach file [kit_liberty $flavor $tag] {
        read_liberty -corner $corner $file
      }
    }
    # The macros have a typical view only, derated in the constraints.
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

proc read_physical_libraries {} {
  global tech_lef cell_lefs lef_dir macro_masters
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  if {$::with_rvt && [[ord::get_db] findMaster INVx2_ASAP7_75t_R] eq "NULL"} {
    read_lef $::rvt_lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
}

# Constraints must read without a warning, so that a constraint that matches
# nothing stops the flow here rather than at sign-off.
proc read_constraints {} {
  global platform_dir dont_use_cells
  tee -variable sdc_log [list read_sdc $::env(SDC)]
  if {[regexp -line {^\[(WARNING|ERROR) STA-.*$} $sdc_log message]} {
    error "constraints $::env(SDC): $message"
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  unset_dont_use $::dont_use_exceptions
  if {$::with_rvt} {
    set_dont_use $::recovery_only_cells
  }
}

proc require_constrained_endpoints {} {
  tee -variable setup_log {check_setup -unconstrained_endpoints -no_clock -verbose}
  if {[string match "*unconstrained*" $setup_log] || [string match "*no clock*" $setup_log]} {
    error "constraints leave endpoints untimed:\n$setup_log"
  }
}

# A database from before the recovery holds no RVT cells; a stage that reads
# RVT adds them to it.
proc add_rvt_cells {} {
  if {$::with_rvt && [[ord::get_db] findMaster INVx2_ASAP7_75t_R] eq "NULL"} {
    read_lef $::rvt_lef
  }
}

proc open_stage {stage} {
  global build_dir
  read_db $build_dir/$stage/narthex_seq.odb
  add_rvt_cells
  read_libraries
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Every supply pin must sit on a supply net after cells are added.
proc require_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
}

# Each LLR station takes a strip across the core, at a sixth, a half and five
# sixths of the height from the top, so each hop spans a third of the block.
proc llr_station_band {number} {
  global llr_station_band
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set centre [expr {([$core yMin] + [$core dy] * (1 - (2 * $number - 1) / 6.0)) / $dbu}]
  return [list [expr {$centre - $llr_station_band / 2}] [expr {$centre + $llr_station_band / 2}]]
}

# Regions
# Cells of a placement region must stay inside it and all others outside, and
# the buffers that the tree builder and the repairs add belong to no region. The
# placer would move one that lands inside a region out to the region's edge, up
# to 40 um from the cells that it drives, so each joins the region that holds
# its centre before the cells are legalized.
proc join_regions {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend regions [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst getPlacementStatus] in {FIXED FIRM COVER}} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    foreach entry $regions {
      lassign $entry region x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        $region addInst $inst
        incr joined
        break
      }
    }
  }
  puts "$joined new cells joined the placement regions"
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc report_stage {stage} {
  global timing_corner
  set dir [stage_dir $stage]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set spares 0
  set spare_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [cell_area $inst]}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [cell_area $inst]}]
    } elseif {[is_spare $inst]} {
      incr spares
      set spare_area [expr {$spare_area + [cell_area $inst]}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + [cell_area $inst]}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $spare_area + $tap_area + $macro_area) / $core_area}]

  estimate_parasitics -placement
  set worst [sta::worst_slack -max -corner $timing_corner]
  set total [sta::total_negative_slack -max -corner $timing_corner]

  set summary [join [list \
    [format "stage          %s" $stage] \
    [format "core_um2       %.1f" $core_area] \
    [format "cells          %d" $cells] \
    [format "cell_um2       %.1f" $cell_area] \
    [format "spare_cells    %d" $spares] \
    [format "spare_um2      %.1f" $spare_area] \
    [format "tap_um2        %.1f" $tap_area] \
    [format "macro_um2      %.1f" $macro_area] \
    [format "utilization    %.1f %%" $utilization] \
    [format "wns_ss_ps      %.1f" $worst] \
    [format "tns_ss_ps      %.1f" $total]] "\n"]
  set report [open $dir/summary.txt w]
  puts $report $summary
  close $report
  puts $summary

  report_design_area
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  tee -file $dir/paths.txt -quiet {report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1}
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  write_db $dir/narthex_seq.odb
  write_def $dir/narthex_seq.def
  write_verilog $dir/narthex_seq.v
}

# Cells in RVT whose worst setup slack, over all their pins, lies under the
# margin take their LVT twin: the registers alone, or every cell but the
# spares.
proc raise_rvt {margin {registers_only 0}} {
  set raised 0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $master -> function] || [is_spare $inst]} {
      continue
    }
    if {$registers_only && ![regexp {^(SDFH|DFFHQN)x[0-9]$} $function]} {
      continue
    }
    set worst ""
    foreach pin [get_pins -of_objects $cell] {
      set value [get_property $pin slack_max]
      if {$value eq "" || abs($value) > 1e20} {
        continue
      }
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
    if {$worst ne "" && $worst < $margin} {
      set twin [[ord::get_db] findMaster ${function}_ASAP7_75t_L]
      if {$twin eq "NULL"} {
        error "raise_rvt: $master has no LVT twin"
      }
      $inst swapMaster $twin
      incr raised
    }
  }
  puts "raise_rvt: $raised [expr {$registers_only ? {registers} : {cells}}] from RVT to LVT under $margin ps"
}
