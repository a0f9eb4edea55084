# Leakage recovery on the routed layout
#
# Cells with setup slack to spare move to a higher threshold voltage, one step
# at a time (SLVT to LVT, LVT to RVT). The kit's flavours of a cell share one
# footprint, pins and routing obstructions, so a move changes no placement and
# no wire;
# the stage checks that for every pair that it uses. Each round moves a batch
# of cells, times the layout on its extracted parasitics, and takes back moves
# until these rules hold again:
#   - every cell in RVT has at least recover_rvt_margin of setup slack through it,
#     and every cell that moved to LVT at least recover_setup_margin;
#   - every setup endpoint keeps the margin, or its slack before the stage if
#     that was lower;
#   - every SRAM pin keeps its slack before the stage;
#   - the worst hold slack keeps the hold margin, or its figure before the
#     stage if that was lower;
#   - no more slew, load or fanout violations than before.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/modes.tcl
source $flow_dir/recover_config.tcl
open_timed_stage eco
set dir [stage_dir recover]
set block [ord::get_db_block]
set db [ord::get_db]
extract_and_read $dir/before.spef

set log [open $dir/moves.log w]
proc note {text} {
  puts $text
  puts $::log $text
  flush $::log
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Flavour of a master from its name, and the name of its twin in another one
proc flavour_of {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
    return $flavour
  }
  return ""
}

proc twin_name {name flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$flavour" twin
  return $twin
}

# Footprint of a master: size, each pin's shapes, and the obstructions
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  # Obstructions on the routing and cut layers; the threshold implant layers
  # (RVTN, LVTN, SLVTN and their P twins) are what the flavours differ in.
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shapes OBS [lsort $boxes]
  return $shapes
}

# The twin of a master in a flavour, if the kit has it with the same footprint
# and a timing view; NULL otherwise. Pairs that differ are listed once.
set twins [dict create]
proc twin_master {master flavour} {
  global twins db
  set key "[$master getName] $flavour"
  if {[dict exists $twins $key]} {
    return [dict get $twins $key]
  }
  set twin [$db findMaster [twin_name [$master getName] $flavour]]
  if {$twin ne "NULL"} {
    if {[llength [get_lib_cells -quiet */[$twin getName]]] == 0} {
      note "no timing view of [$twin getName]: not used"
      set twin NULL
    } elseif {[footprint $master] ne [footprint $twin]} {
      note "[$master getName] and [$twin getName] differ in footprint: not used"
      set twin NULL
    }
  }
  dict set twins $key $twin
  return $twin
}

# Cells and pins

# The clock network: every cell that a clock port reaches before a register's
# clock pin, clock gates included
set clock_cells [dict create]
foreach cell [get_fanout -from [get_ports {core_clk ring_clk}] -flat -only_cells] {
  set name [get_full_name $cell]
  if {$name eq ""} {
    continue
  }
  set lib_cell [get_property $cell liberty_cell]
  if {$lib_cell ni {"" NULL} && ![get_property $lib_cell is_sequential]} {
    dict set clock_cells $name 1
  } elseif {[string match ICG* [get_property $cell ref_name]]} {
    dict set clock_cells $name 1
  }
}
note "[dict size $clock_cells] cells on the clock network keep their cells"

# SRAM pins and, if kept, their cones
set sram_pins {}
set sram_cone [dict create]
foreach cell [get_cells *] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] in {input output} && [get_property $pin lib_pin_name] ne $sram_clock_pin} {
      lappend sram_pins $pin
    }
  }
}
if {$recover_keep_sram_cones} {
  set inputs {}
  set outputs {}
  foreach pin $sram_pins {
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  # the fan-in of the SRAM inputs, and the whole fan-in of every endpoint that
  # an SRAM output reaches, so that no slew or load change reaches those paths
  set ends [concat $inputs [get_fanout -from $outputs -flat -endpoints_only]]
  foreach cell [get_fanin -to $ends -flat -only_cells] {
    dict set sram_cone [get_full_name $cell] 1
  }
  note "[llength $sram_pins] SRAM pins; [dict size $sram_cone] cells in their cones keep their cells"
}

# Port paths: every cell in the fan-in of an endpoint that an input port
# reaches, or of an output port. Their budgets count from a register near
# the mean clock arrival, picked when the constraints are read, and a session
# with both corners loaded picks another register than sign-off's one-corner
# session does, so this session's slack there differs from sign-off's by up
# to 11 ps either way, and a path that is not the worst in this session can be
# the worst in sign-off's. They keep their cells.
set port_cone [dict create]
if {!$recover_port_paths} {
  set inputs {}
  set outputs {}
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input" && $name ni $recover_constant_ports} {
      lappend inputs $port
    } elseif {$direction eq "output"} {
      lappend outputs $port
    }
  }
  # The endpoints that an input port reaches, and the output ports: every cell
  # in their fan-in, so that no slew or load change reaches a port path either
  set ends [concat [get_fanout -from $inputs -flat -endpoints_only] $outputs]
  foreach cell [get_fanin -to $ends -flat -only_cells] {
    dict set port_cone [get_full_name $cell] 1
  }
  note "[dict size $port_cone] cells on port paths keep their cells"
}

# Candidates: standard cells in LVT or SLVT off the clock network, neither
# spare nor tie, nor in a kept SRAM cone or on a port path; registers only if
# the settings let them move
set candidates {}
set pins_of [dict create]
set sta_name [dict create]
set clock_move [dict create]
set skipped [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[flavour_of [$master getName]] ni {L SL}} {
    dict incr skipped "flavour"
    continue
  }
  if {[is_spare $inst] || [string match TIE* [$master getName]]} {
    dict incr skipped "spare or tie"
    continue
  }
  if {[dict exists $clock_cells $name]} {
    dict incr skipped "clock network"
    continue
  }
  if {[dict exists $sram_cone $name]} {
    dict incr skipped "SRAM cone"
    continue
  }
  if {[dict exists $port_cone $name]} {
    dict incr skipped "port path"
    continue
  }
  if {!$recover_registers} {
    set lib_cell [get_property $cell liberty_cell]
    if {$lib_cell ni {"" NULL} && [get_property $lib_cell is_sequential]} {
      dict incr skipped "register"
      continue
    }
  }
  lappend candidates $inst
  dict set pins_of $inst [get_pins -of_objects $cell]
  dict set sta_name $inst $name
}
note "[llength $candidates] candidate cells; kept: $skipped"

# Registers by leaf clock net
set leaf_of [dict create]
set leaf_registers [dict create]
foreach cell [get_cells *] {
  set lib_cell [get_property $cell liberty_cell]
  if {$lib_cell in {"" NULL} || ![get_property $lib_cell is_sequential] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set net [get_full_name $net]
      dict set leaf_of [get_full_name $cell] $net
      dict lappend leaf_registers $net [get_full_name $cell]
    }
  }
}
note "[dict size $leaf_of] registers on [dict size $leaf_registers] leaf clock nets"

# Worst setup slack through a cell, in ps
proc cell_slack {inst} {
  set worst 1e30
  foreach pin [dict get $::pins_of $inst] {
    set slack [ps [$pin slack max]]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc required_for {flavour} {
  return [expr {$flavour eq "R" ? $::recover_rvt_margin : $::recover_setup_margin}]
}

# State before the stage
set endpoints [sta::endpoints]
set endpoint_floor [dict create]
foreach pin $endpoints {
  set slack [ps [$pin slack max]]
  dict set endpoint_floor $pin [expr {min($slack, $recover_setup_margin)}]
}
set sram_floor [dict create]
foreach pin $sram_pins {
  dict set sram_floor $pin [ps [$pin slack max]]
}
proc limit_violators {} {
  tee -variable report -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set hold_floor [expr {min($hold_before, $recover_hold_margin)}]
set limits_before [llength [limit_violators]]
note [format "before: setup %.1f ps, hold %.1f ps, %d limit violations, %d endpoints" \
  $setup_before $hold_before $limits_before [llength $endpoints]]

# The moves whose cells are named in a dict of names
proc moves_in {moved names} {
  set hits {}
  dict for {inst from} $moved {
    if {[dict exists $names [dict get $::sta_name $inst]]} {
      lappend hits $inst
    }
  }
  return $hits
}

# Rule checks after a round: the moves to take back
proc broken_moves {moved} {
  global endpoint_floor sram_floor hold_floor limits_before recover_setup_margin
  set back [dict create]
  # cells whose own slack fell under what their new flavour needs
  dict for {inst from} $moved {
    if {[dict exists $::clock_move $inst]} {
      continue
    }
    set flavour [flavour_of [[$inst getMaster] getName]]
    if {[cell_slack $inst] < [required_for $flavour]} {
      dict set back $inst 1
    }
  }
  if {[dict size $back] > 0} {
    return [list [dict keys $back] "own slack"]
  }
  # endpoints, SRAM pins and hold: the moves in the fan-in of what failed
  set failed {}
  dict for {pin floor} $endpoint_floor {
    if {[ps [$pin slack max]] < $floor - 0.001} {
      lappend failed $pin
    }
  }
  set sram_out {}
  dict for {pin floor} $sram_floor {
    if {[ps [$pin slack max]] < $floor - 0.001} {
      if {[get_property $pin direction] eq "input"} {
        lappend failed $pin
      } else {
        lappend sram_out $pin
      }
    }
  }
  if {[sta::worst_slack -min] < $hold_floor - 0.001} {
    foreach pin $::endpoints {
      if {[ps [$pin slack min]] < $hold_floor - 0.001} {
        lappend failed $pin
      }
    }
  }
  set limits [limit_violators]
  if {[llength $failed] == 0 && [llength $sram_out] == 0 && [llength $limits] <= $limits_before} {
    return [list {} ""]
  }
  # Each failure is traced along its worst path, and the moves on and next
  # to it are taken back. Failures with no move near their path take back the
  # moves in their whole fan-in.
  set cone [dict create]
  set whole {}
  foreach entry [concat [lmap pin $failed {list $pin}] [lmap pin $sram_out {list $pin through}]] {
    lassign $entry pin how
    set found 0
    foreach delay {max min} {
      if {$how eq "through"} {
        set path_ends [find_timing_paths -through $pin -path_delay $delay]
      } else {
        set path_ends [find_timing_paths -to $pin -path_delay $delay]
      }
      foreach path_end $path_ends {
        if {$how eq "through" && $delay eq "min"} {
          continue
        }
        set end_pin [$path_end pin]
        if {$delay eq "min"} {
          set floor $::hold_floor
        } else {
          set floor -1e30
          if {[dict exists $::endpoint_floor $end_pin]} {
            set floor [dict get $::endpoint_floor $end_pin]
          }
          if {[dict exists $::sram_floor $end_pin]} {
            set floor [expr {max($floor, [dict get $::sram_floor $end_pin])}]
          }
        }
        if {$how ne "through" && [ps [$path_end slack]] >= $floor - 0.001} {
          continue
        }
        set on_path [dict create]
        set inputs {}
        set outputs {}
        foreach point [$path_end points] {
          set cell [get_cells -quiet -of_objects [$point pin]]
          if {$cell eq ""} {
            continue
          }
          set cell_name [get_full_name $cell]
          if {$cell_name eq "" || [dict exists $on_path $cell_name]} {
            continue
          }
          dict set on_path $cell_name 1
          foreach cell_pin [get_pins -of_objects $cell] {
            if {[get_property $cell_pin direction] eq "input"} {
              lappend inputs $cell_pin
            } else {
              lappend outputs $cell_pin
            }
          }
        }
        # the path's cells, the drivers of their inputs (slew), the loads of
        # their outputs (pin load), and the registers on the leaf clock nets
        # of its cells (clock pin load on the leaf buffer)
        set near $on_path
        if {[llength $inputs] > 0} {
          foreach cell [get_fanin -to $inputs -flat -only_cells -levels 1] {
            dict set near [get_full_name $cell] 1
          }
        }
        if {[llength $outputs] > 0} {
          foreach cell [get_fanout -from $outputs -flat -only_cells -levels 1] {
            dict set near [get_full_name $cell] 1
          }
        }
        foreach cell_name [dict keys $on_path] {
          if {[dict exists $::leaf_of $cell_name]} {
            foreach mate [dict get $::leaf_registers [dict get $::leaf_of $cell_name]] {
              dict set near $mate 1
            }
          }
        }
        set hits [moves_in $moved $near]
        foreach inst $hits {
          dict set cone $inst 1
        }
        if {[llength $hits] > 0} {
          set found 1
        }
      }
    }
    if {!$found} {
      if {$how eq "through"} {
        lappend whole {*}[get_fanout -from $pin -flat -endpoints_only]
      } else {
        lappend whole $pin
      }
    }
  }
  if {[llength $whole] > 0} {
    set names [dict create]
    foreach cell [get_fanin -to $whole -flat -only_cells] {
      dict set names [get_full_name $cell] 1
      set name [get_full_name $cell]
      if {[dict exists $::leaf_of $name]} {
        foreach mate [dict get $::leaf_registers [dict get $::leaf_of $name]] {
          dict set names $mate 1
        }
      }
    }
    foreach inst [moves_in $moved $names] {
      dict set cone $inst 1
    }
  }
  if {[llength $limits] > $limits_before} {
    foreach pin $limits {
      set found [get_pins -quiet $pin]
      if {$found eq ""} {
        error "recovery: limit report names $pin, which the timer does not find"
      }
      set names [dict create]
      foreach cell [get_fanin -to $found -flat -only_cells -levels 1] {
        dict set names [get_full_name $cell] 1
      }
      foreach inst [moves_in $moved $names] {
        dict set cone $inst 1
      }
    }
  }
  set back $cone
  set first [lrange [concat $failed $sram_out] 0 2]
  set names {}
  foreach pin $first {
    lappend names "[get_full_name $pin] [format %.2f [ps [$pin slack max]]]/[format %.2f [ps [$pin slack min]]]"
  }
  return [list [dict keys $back] [format "%d endpoints, %d SRAM outputs, %d limits (%s; %s)" \
    [llength $failed] [llength $sram_out] [llength $limits] [join $names ", "] [lrange $limits 0 2]]]
}

proc move {inst master} {
  $inst swapMaster $master
}

# One round: move the given cells to a flavour, then take back moves until
# every rule holds. Returns the number of moves kept.
proc round {label insts to} {
  global recover_revert_passes
  set moved [dict create]
  foreach inst $insts {
    set master [$inst getMaster]
    set twin [twin_master $master $to]
    if {$twin ne "NULL"} {
      dict set moved $inst $master
      move $inst $twin
    }
  }
  if {[dict size $moved] == 0} {
    set ::last_kept {}
    return 0
  }
  set tried [dict size $moved]
  for {set pass 0} {$pass < $recover_revert_passes} {incr pass} {
    lassign [broken_moves $moved] back reason
    if {[llength $back] == 0} {
      if {$reason eq ""} {
        break
      }
      # a rule is broken and no move lies in its cone: take back the round
      note "  $label: $reason, no move in their cones: the round is taken back"
      set back [dict keys $moved]
    } else {
      note "  $label: [llength $back] moves taken back for $reason"
    }
    foreach inst $back {
      move $inst [dict get $moved $inst]
      dict unset moved $inst
    }
    if {[dict size $moved] == 0} {
      break
    }
  }
  if {$pass == $recover_revert_passes} {
    lassign [broken_moves $moved] back reason
    if {$reason ne ""} {
      dict for {inst master} $moved {
        move $inst $master
      }
      set moved [dict create]
    }
  }
  note [format "%-24s tried %6d kept %6d  setup %.1f hold %.1f" $label $tried [dict size $moved] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  set ::last_kept [dict keys $moved]
  return [dict size $moved]
}

foreach {from to} $recover_steps {
  set required [required_for $to]
  foreach threshold $recover_thresholds {
    set batch {}
    foreach inst $candidates {
      if {[flavour_of [[$inst getMaster] getName]] eq $from && [cell_slack $inst] >= $required + $threshold} {
        lappend batch $inst
      }
    }
    round "$from to $to, +$threshold ps" $batch $to
  }
  # Then the cells left with room, in batches, most slack first
  set rest {}
  foreach inst $candidates {
    if {[flavour_of [[$inst getMaster] getName]] eq $from && [cell_slack $inst] >= $required} {
      lappend rest [list $inst [cell_slack $inst]]
    }
  }
  set rest [lsort -real -decreasing -index 1 $rest]
  for {set first 0} {$first < [llength $rest]} {incr first $recover_batch} {
    set batch {}
    foreach entry [lrange $rest $first [expr {$first + $recover_batch - 1}]] {
      set inst [lindex $entry 0]
      if {[cell_slack $inst] >= $required} {
        lappend batch $inst
      }
    }
    round "$from to $to, batch $first" $batch $to
  }
  # Then what is still left. Cells on one worst path share its slack, and
  # moving them together breaks it, so each round moves one cell from each
  # group of equal worst slack, the widest (leakiest) first. A cell whose move
  # was taken back in a round that kept others is not tried again in this step.
  set exhausted [dict create]
  for {set pass 0} {$pass < $recover_greedy_rounds} {incr pass} {
    set pick [dict create]
    foreach inst $candidates {
      if {[dict exists $exhausted $inst] || [flavour_of [[$inst getMaster] getName]] ne $from} {
        continue
      }
      set slack [cell_slack $inst]
      if {$slack < $required} {
        continue
      }
      set key [format %.2f $slack]
      set width [[$inst getMaster] getWidth]
      if {![dict exists $pick $key] || $width > [lindex [dict get $pick $key] 1]} {
        dict set pick $key [list $inst $width]
      }
    }
    set batch {}
    foreach entry [dict values $pick] {
      lappend batch [lindex $entry 0]
    }
    if {[llength $batch] == 0} {
      break
    }
    if {[round "$from to $to, pick $pass" $batch $to] == 0} {
      # taken back whole: no move is to blame alone, so none is dropped
      continue
    }
    set kept [dict create]
    foreach inst $::last_kept {
      dict set kept $inst 1
    }
    foreach inst $batch {
      if {![dict exists $kept $inst]} {
        dict set exhausted $inst 1
      }
    }
  }
}

# Clock tree: buffers move from SLVT to LVT in small rounds after the logic,
# each round taken back whole if any rule breaks, since a clock buffer is on
# no data path that the tracing follows. Insertion and skew are measured after
# the stage by the clock report against their limits.
set clock_moved 0
if {$recover_clock_tree} {
  set clock_candidates {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![dict exists $clock_cells $name]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[flavour_of [[$inst getMaster] getName]] ne "SL" || [twin_master [$inst getMaster] L] eq "NULL"} {
      continue
    }
    dict set clock_move $inst 1
    dict set sta_name $inst $name
    dict set pins_of $inst [get_pins -of_objects $cell]
    lappend clock_candidates $inst
  }
  note "[llength $clock_candidates] clock buffers in SLVT"
  for {set first 0} {$first < [llength $clock_candidates]} {incr first $recover_clock_batch} {
    set batch [lrange $clock_candidates $first [expr {$first + $recover_clock_batch - 1}]]
    incr clock_moved [round "clock SL to L, batch $first" $batch L]
  }
  note "$clock_moved clock buffers moved to LVT"
}

# Moves elsewhere can slow a path through an earlier move by its slew alone.
# A cell in RVT left under its margin goes back to LVT, which only speeds it.
set mended 0
foreach inst $candidates {
  set master [$inst getMaster]
  if {[flavour_of [$master getName]] eq "R" && [cell_slack $inst] < $recover_rvt_margin} {
    move $inst [twin_master $master L]
    incr mended
  }
}
note "$mended cells in RVT under their margin went back to LVT"

# Result
set counts [dict create]
foreach inst [$block getInsts] {
  set flavour [flavour_of [[$inst getMaster] getName]]
  if {$flavour ne "" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
    dict incr counts $flavour
  }
}
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
set limits_after [llength [limit_violators]]
note [format "after: setup %.1f ps, hold %.1f ps, %d limit violations; cells by flavour %s" \
  $setup_after $hold_after $limits_after $counts]
lassign [broken_moves [dict create]] back reason
if {$reason ne ""} {
  error "recovery: a rule is broken at the end: $reason"
}

save_stage recover
summarize_stage recover
set summary [open $dir/summary.txt a]
puts $summary [format "%-20s setup %.1f hold %.1f limits %d" recover_before $setup_before $hold_before $limits_before]
puts $summary [format "%-20s setup %.1f hold %.1f limits %d" recover_after $setup_after $hold_after $limits_after]
dict for {flavour count} $counts {
  puts $summary [format "%-20s %d" cells_$flavour $count]
}
close $summary
close $log
