# Both modes at both corners, for the stages after the clock tree

# Three notes of the timer are expected here and are not faults of the file: the
# first mode drops the constraints that the stage opened with (STA-3451), a new
# mode has no scene until define_scene (STA-3373), and func has two (STA-1556).
#
# A fourth is expected once the leakage recovery has put RVT cells into the
# layout: the kit's RVT fast-corner library of simple gates (named with the
# date 250407 inside) gives the XOR and XNOR cells a non-unate arc from each
# input besides the two unate arcs that every other library has. Linked to the
# slow corner's cells, the timer keeps the unate arcs at the fast corner too
# and passes that one by (STA-1122).
proc read_mode {mode sdc} {
  tee -variable sdc_log [list read_sdc -mode $mode $sdc]
  regsub -all -line {^\[WARNING STA-(3451|3373|1556)\].*$} $sdc_log {} sdc_log
  regsub -all -line {^\[WARNING STA-1122\] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/X(N)?OR2x[12]_ASAP7_75t_R [AB] to Y: the linked cell has no such group, so it is passed by\.$} \
    $sdc_log {} sdc_log
  if {[regexp -line {^\[(WARNING|ERROR) STA-.*$} $sdc_log message]} {
    error "constraints $sdc: $message"
  }
}

# Scenes ss and ff time the functional mode, shift_ss and shift_ff the shift
# mode. Every repair after the tree then sees the scan paths too.
proc read_modes {} {
  global lib_dir corner_tags macro_masters platform_dir dont_use_cells mode_sdc
  set ::clock_tree_built 1
  read_mode func [dict get $mode_sdc func]
  read_mode shift [dict get $mode_sdc shift]
  dict for {corner tag} $corner_tags {
    set libraries {}
    foreach flavor [stage_flavors] {
      lappend libraries {*}[kit_liberty $flavor $tag]
    }
    foreach master $macro_masters {
      lappend libraries $lib_dir/$master.lib
    }
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  unset_dont_use $::dont_use_exceptions
  if {$::with_rvt} {
    set_dont_use $::recovery_only_cells
  }
}

proc open_timed_stage {stage} {
  global build_dir
  read_db $build_dir/$stage/narthex_seq.odb
  add_rvt_cells
  read_libraries
  read_modes
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Hold repair alone may use the delay cells. Their drive is weak, so the
# slew and load of the nets that they drive are mended right after. The repair
# keeps the release's setup margin, so that its buffers go on the short branch
# of a path whose long branch is near the clock. At 950 MHz the worst port
# paths had carried two, 55 ps in all.
proc repair_hold {margin} {
  global hold_cells eco_setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin -setup_margin $eco_setup_margin -skip_buffer_removal
  set_dont_use $hold_cells
  repair_design
}

# Hold buffers are the delay cells and the buffers that hold repair names
# after itself.
proc hold_buffer_area {} {
  global hold_cells hold_buffer_pattern
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $hold_cells || [string match $hold_buffer_pattern [$inst getName]]} {
      set area [expr {$area + [cell_area $inst]}]
    }
  }
  return $area
}

# Stage summary on the parasitics in hand
proc summarize_stage {stage} {
  set dir [stage_dir $stage]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set spares 0
  set spare_area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      set fixed_area [expr {$fixed_area + [cell_area $inst]}]
    } elseif {[is_spare $inst]} {
      incr spares
      set spare_area [expr {$spare_area + [cell_area $inst]}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + [cell_area $inst]}]
    }
  }
  set lines [list \
    [format "%-20s %s" stage $stage] \
    [format "%-20s %d" cells $cells] \
    [format "%-20s %.1f" cell_um2 $cell_area] \
    [format "%-20s %d" spare_cells $spares] \
    [format "%-20s %.1f" spare_um2 $spare_area] \
    [format "%-20s %.1f %%" utilization [expr {100.0 * ($cell_area + $spare_area + $fixed_area) / $core_area}]] \
    [format "%-20s %.1f" wns_ss_ps [sta::worst_slack -max -corner ss]] \
    [format "%-20s %.1f" tns_ss_ps [sta::total_negative_slack -max -corner ss]]]
  foreach scene {ss ff shift_ss shift_ff} {
    lappend lines [format "%-20s %.1f" setup_${scene}_ps [sta::worst_slack -max -corner $scene]]
    lappend lines [format "%-20s %.1f" hold_${scene}_ps [sta::worst_slack -min -corner $scene]]
  }
  lappend lines [format "%-20s %.1f" hold_tns_ff_ps [sta::total_negative_slack -min -corner ff]]
  lappend lines [format "%-20s %.1f" hold_buffer_um2 [hold_buffer_area]]
  set summary [open $dir/summary.txt w]
  puts $summary [join $lines "\n"]
  close $summary
  puts [join $lines "\n"]
  tee -file $dir/paths.txt -quiet {report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1}
  tee -file $dir/hold_paths.txt -quiet {report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1}
}

# Parasitics as sign-off extracts them
# The router's own extractor reads signal nets about 14% and clock nets 18%
# heavier than the extraction that sign-off and the hand-off use, which made
# hold up to 10 ps kinder in the router (run 17). The layout therefore goes out
# as DEF to that extraction. Port budgets count from a register near the mean
# clock arrival, picked when the constraints are read, so both modes are read
# again on the new wires.
proc extract_and_read {file} {
  global flow_dir mode_sdc
  set work [file rootname $file]_extract
  write_def $work.def
  if {[catch {exec env DEF=$work.def SPEF=$file NETLIST=$work.v $::env(EXTRACTOR) -exit -no_splash \
      $flow_dir/handoff_extract.tcl > $work.log 2>@1} message]} {
    error "extraction failed, see $work.log: $message"
  }
  file delete $work.def $work.v
  read_spef $file
  dict for {mode sdc} $mode_sdc {
    read_mode $mode $sdc
  }
}
