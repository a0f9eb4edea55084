# Hold-buffer area by group, against a tenth of the standard-cell area

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl

set share_limit [expr {[info exists ::env(SHARE_MAX)] ? $::env(SHARE_MAX) : $hold_area_share_max}]

read_physical_libraries
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Hold buffers are the delay cells, which nothing else may use, in whichever
# flavour the leakage recovery left them, and the buffers that the hold repair
# names after itself.
proc is_hold_buffer {inst} {
  global hold_cells hold_buffer_pattern
  set master [[$inst getMaster] getName]
  foreach cell $hold_cells {
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $cell {} base] && [string match "${base}_ASAP7_75t_*" $master]} {
      return 1
    }
  }
  return [string match $hold_buffer_pattern [$inst getName]]
}

# LLR station registers
set llr_registers [dict create]
set station [registers_fed_by [port_net llr_in_valid]]
foreach bterm [$block getBTerms] {
  if {[string match {llr_in_data*} [$bterm getName]]} {
    lappend station {*}[registers_fed_by [$bterm getNet]]
  }
}
for {set number 1} {$number <= 3} {incr number} {
  foreach inst $station {
    dict set llr_registers $inst 1
  }
  set station [registers_behind $station]
}

# Group of a hold buffer, by the pins that its chain of repeaters reaches
proc hold_group {inst} {
  global llr_registers
  set groups {}
  set pending [list [output_net $inst]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    if {[llength [$net getBTerms]] > 0} {
      lappend groups other
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$load getMaster] isBlock]} {
        lappend groups sram
      } elseif {[is_register $load] && $pin eq "SI"} {
        lappend groups shift
      } elseif {[is_register $load] && [dict exists $llr_registers $load]} {
        lappend groups llr
      } elseif {[is_repeater $load]} {
        lappend pending [output_net $load]
      } else {
        lappend groups other
      }
    }
  }
  foreach group {llr sram shift} {
    if {$group in $groups} {
      return $group
    }
  }
  return other
}

set cell_area 0.0
set group_area [dict create llr 0.0 sram 0.0 shift 0.0 other 0.0]
set group_count [dict create llr 0 sram 0 shift 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $inst]}]
  if {[is_hold_buffer $inst]} {
    set group [hold_group $inst]
    dict set group_area $group [expr {[dict get $group_area $group] + [area_of $inst]}]
    dict incr group_count $group
  }
}

set total [tcl::mathop::+ {*}[dict values $group_area]]
set limit [expr {$share_limit * $cell_area}]
set report [open $::env(REPORT) w]
puts $report [format "%-22s %8s %10s" group buffers um2]
foreach {group title} {llr "LLR inputs" sram "SRAM inputs" shift "shift paths" other other} {
  puts $report [format "%-22s %8d %10.1f" $title [dict get $group_count $group] [dict get $group_area $group]]
}
puts $report [format "%-22s %8d %10.1f" total [tcl::mathop::+ {*}[dict values $group_count]] $total]
puts $report ""
puts $report [format "standard-cell area %.1f um2, limit %.1f um2 (%.0f %%)" $cell_area $limit [expr {100 * $share_limit}]]
puts $report [format "hold buffers take %.2f %% of the standard-cell area" [expr {100 * $total / $cell_area}]]

# Without REFERENCE_AREA the layout is only measured, as the reference of
# another. The final layout may not exceed the timing ECO's hold-buffer area,
# compared to 0.001 um2.
if {![info exists ::env(REFERENCE_AREA)]} {
  puts $report [format "hold-buffer area %.3f um2" $total]
  puts $report "measured only, no limit applied"
  set passed 1
} else {
  set reference $::env(REFERENCE_AREA)
  if {![string is double -strict $reference] || $reference < 0} {
    error "hold_area: REFERENCE_AREA is no area: '$reference'"
  }
  puts $report [format "hold-buffer area %.3f um2 against %.3f um2 of the timing ECO's layout" $total $reference]
  set passed [expr {$total <= $limit && round(1000 * $total) <= round(1000 * $reference)}]
  puts $report [expr {$passed ? "PASS" : "FAIL hold buffers over a limit"}]
}
close $report

set handle [open $::env(REPORT)]
puts [read $handle]
close $handle
if {!$passed} {
  exit 1
}
