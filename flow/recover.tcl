# Leakage recovery on the routed layout
#
# Cells with setup slack to spare move to a higher threshold voltage, one step
# at a time (SLVT to LVT, LVT to RVT), the clock tree from SLVT to LVT level by
# level. The kit's flavours of a cell share one footprint, so no cell or wire
# moves. Every figure that a rule reads comes from a session of one corner and
# one constraint file, opened as sign-off opens it: this one at SS under the
# functional constraints, and child sessions at FF (functional and shift) and,
# for the clock tree, at TT. The constraints are read again in every session
# after a round that moves a register or a clock buffer, since the port
# budgets count from the register nearest the mean clock arrival.
#
# The stage writes the moves; flow/recover_apply.tcl puts them into the
# layout's database.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/session.tcl
source $flow_dir/margins.tcl
source $flow_dir/recover_config.tcl
source $flow_dir/recover_rules.tcl

set dir [stage_dir recover]
file mkdir $dir/tables
set layout $::env(RECOVER_DEF)
set spef $::env(RECOVER_SPEF)
set func_sdc [dict get $mode_sdc func]
set shift_sdc [dict get $mode_sdc shift]

set log [open $dir/moves.log w]
proc note {text} {
  set text "[clock format [clock seconds] -format %H:%M:%S] $text"
  puts $text
  puts $::log $text
  flush $::log
}

# Sessions
# The children load while this session does.
set children [dict create ff [list ff $func_sdc] shift_ff [list ff $shift_sdc]]
if {$recover_clock_tree} {
  dict set children tt [list tt $func_sdc]
}
dict for {name setting} $children {
  lassign $setting corner sdc
  session_start $name $flow_dir/recover_session.tcl \
    [list SESSION_LAYOUT $layout SESSION_CORNER $corner SESSION_SDC $sdc SESSION_SPEF $spef] \
    $recover_child_threads $dir/session_$name.log
}
open_session $layout ss $func_sdc $spef
set db [ord::get_db]
set original [dict create]
foreach inst [[block] getInsts] {
  dict set original [inst_name $inst] [[$inst getMaster] getName]
}
find_port_registers $recover_constant_ports
foreach name [dict keys $children] {
  session_ready $name
  note "session $name: [session_call $name child_start]"
}

proc all_sessions {args} {
  foreach name [dict keys $::children] {
    session_send $name {*}$args
  }
  set results [dict create]
  foreach name [dict keys $::children] {
    dict set results $name [session_reply $name]
  }
  return $results
}

# Endpoint tables before any move, one for each session
write_table $dir/tables/before_ss_func.csv
dict for {name setting} $children {
  session_call $name write_table $dir/tables/before_[lindex $setting 0]_[expr {$name eq "shift_ff" ? "shift" : "func"}].csv
}

# Footprints
# A twin is used only if it has the master's size, pins and routing
# obstructions; the flavours differ only in their implant layers.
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

set twins [dict create]
proc twin_of {master_name flavour} {
  global twins db
  set key "$master_name $flavour"
  if {![dict exists $twins $key]} {
    set twin [twin_name $master_name $flavour]
    set master [$db findMaster $master_name]
    set found [$db findMaster $twin]
    if {$found eq "NULL" || $twin eq $master_name} {
      set twin ""
    } elseif {[llength [get_lib_cells -quiet */$twin]] == 0} {
      note "no timing view of $twin: not used"
      set twin ""
    } elseif {[footprint $master] ne [footprint $found]} {
      note "$master_name and $twin differ in footprint: not used"
      set twin ""
    }
    dict set twins $key $twin
  }
  return [dict get $twins $key]
}

proc master_of {name} {
  return [[find_inst $name] getMaster]
}

# Cells

# The clock network: every cell between a clock port and a register's clock
# pin, clock gates included
set clock_cells [dict create]
foreach cell [get_fanout -from [get_ports {core_clk ring_clk}] -flat -only_cells] {
  set name [get_full_name $cell]
  set inst [find_inst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {![is_register $inst] && ![is_spare $inst]} {
    dict set clock_cells $name 1
  }
}
note "[dict size $clock_cells] cells on the clock network"

# SRAM paths by direction: the fan-in of the SRAM inputs and the fan-out of
# the SRAM outputs
set sram_list [sram_pins]
set inputs {}
set outputs {}
foreach {pin direction} $sram_list {
  if {$direction eq "input"} {
    lappend inputs $pin
  } else {
    lappend outputs $pin
  }
}
set sram_directions [dict create]
foreach cell [get_fanin -to $inputs -flat -only_cells] {
  dict lappend sram_directions [get_full_name $cell] input
}
foreach cell [get_fanout -from $outputs -flat -only_cells] {
  dict lappend sram_directions [get_full_name $cell] read
}
note "[expr {[llength $sram_list] / 2}] SRAM pins; [dict size $sram_directions] cells on SRAM paths"

# The slack that a cell needs through it in a flavour: the ECO margin, or
# more through RVT, and on an SRAM path the SRAM floor plus the costliest tap
proc required {name flavour} {
  global recover_setup_margin recover_rvt_margin sram_directions sram_keep
  set need [expr {$flavour eq "R" ? $recover_rvt_margin : $recover_setup_margin}]
  if {[dict exists $sram_directions $name]} {
    foreach direction [dict get $sram_directions $name] {
      set need [expr {max($need, $sram_keep($direction,$flavour))}]
    }
  }
  return $need
}

# Candidates: standard cells of the flavours that the settings let move,
# neither spare nor tie; registers and clock cells as the settings say
set logic {}
set registers {}
set clock_candidates {}
set kinds [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set name [inst_name $inst]
  if {[flavour_of [$master getName]] ni {L SL}} {
    dict incr kinds other
  } elseif {[is_spare $inst] || [string match TIE* [$master getName]]} {
    dict incr kinds "spare or tie"
  } elseif {[dict exists $clock_cells $name]} {
    if {[string match ICG* [$master getName]]} {
      dict incr kinds "clock gate"
    } else {
      lappend clock_candidates $name
    }
  } elseif {[is_register $inst]} {
    lappend registers $name
  } else {
    lappend logic $name
  }
}
note "candidates: [llength $logic] logic cells, [llength $registers] registers, [llength $clock_candidates] clock buffers; kept: $kinds"

# State before any move

proc sram_pin_floor {name direction start} {
  global sram_keep
  set key [expr {$direction eq "input" ? "input" : "read"}]
  return [expr {min($start, $sram_keep($key,L))}]
}

proc record_start {} {
  global endpoint_floor sram_floor_of protected limits_before recover_setup_margin sram_list sram_directions sram_keep
  set endpoint_floor [dict create]
  foreach pin [sta::endpoints] {
    dict set endpoint_floor [get_full_name $pin] [expr {min([slack_ps $pin max], $recover_setup_margin)}]
  }
  set sram_floor_of [dict create]
  foreach {pin direction} $sram_list {
    dict set sram_floor_of [get_full_name $pin] [list $direction [sram_pin_floor [get_full_name $pin] $direction [slack_ps $pin max]]]
  }
  # Cells on SRAM paths under the slack that a move would need keep their
  # worst slack.
  set protected [dict create]
  dict for {name directions} $sram_directions {
    set slack [cell_slack $name]
    foreach direction $directions {
      if {$slack < $sram_keep($direction,L)} {
        dict set protected $name $slack
      }
    }
  }
  set limits_before [llength [limit_violators]]
  note [format "rules hold from here: setup %.1f ps, hold %.1f ps, %d limit violations, %d protected cells on SRAM paths" \
    [sta::worst_slack -max] [sta::worst_slack -min] $limits_before [dict size $protected]]
}

# Failures of the rules in this session, worst first, each as pin, check,
# how it is traced and slack
proc own_failures {} {
  global endpoint_floor sram_floor_of protected limits_before
  set failures {}
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {[dict exists $endpoint_floor $name]} {
      set slack [slack_ps $pin max]
      if {$slack < [dict get $endpoint_floor $name] - 0.001} {
        lappend failures [list $name max to $slack]
      }
    }
  }
  dict for {name entry} $sram_floor_of {
    lassign $entry direction floor
    set slack [slack_ps [get_pins $name] max]
    if {$slack < $floor - 0.001} {
      lappend failures [list $name max [expr {$direction eq "output" ? "through" : "to"}] $slack]
    }
  }
  dict for {name start} $protected {
    set slack [cell_slack $name]
    if {$slack < $start - 0.001} {
      set worst ""
      foreach pin [pins_of $name] {
        if {$worst eq "" || [slack_ps $pin max] < [slack_ps $worst max]} {
          set worst $pin
        }
      }
      lappend failures [list [get_full_name $worst] max through $slack]
    }
  }
  set failures [lsort -real -index 3 $failures]
  set limits [limit_violators]
  if {[llength $limits] > $limits_before} {
    foreach pin $limits {
      lappend failures [list $pin limit to 0]
    }
  }
  return $failures
}

proc moved_in {moved names} {
  set hits {}
  foreach name $names {
    if {[dict exists $moved $name]} {
      lappend hits $name
    }
  }
  return $hits
}

# The moves of a round to take back, and why
# A move to a faster flavour needs no slack of its own.
proc slower {from to} {
  set rank {SL 0 L 1 R 2}
  return [expr {[dict get $rank $to] > [dict get $rank $from]}]
}

proc broken_moves {moved} {
  global recover_trace_limit clock_cells
  set back [dict create]
  set clock_only 1
  dict for {name from} $moved {
    if {![dict exists $clock_cells $name]} {
      set clock_only 0
    }
    set flavour [flavour_of [[master_of $name] getName]]
    if {![dict exists $clock_cells $name] && [slower [flavour_of $from] $flavour]
        && [cell_slack $name] < [required $name $flavour]} {
      dict set back $name 1
    }
  }
  if {[dict size $back] > 0} {
    return [list [dict keys $back] "own slack"]
  }
  # A clock buffer lies on no data path that the tracing follows, so a round
  # of clock buffers with any failure is taken back whole.
  set limit [expr {$clock_only ? 0 : $recover_trace_limit}]
  set reasons {}
  set unplaced 0
  set traced 0
  foreach failure [own_failures] {
    lassign $failure pin side how slack
    lappend reasons "ss $pin $side [format %.3f $slack]"
    if {$traced >= $limit} {
      continue
    }
    incr traced
    if {$side eq "limit"} {
      set names [lmap cell [get_fanin -to [get_pins $pin] -flat -only_cells -levels 1] {get_full_name $cell}]
    } else {
      set names [near_failure [get_pins $pin] $side $how]
    }
    set hits [moved_in $moved $names]
    if {[llength $hits] == 0 && $side ne "limit"} {
      set hits [moved_in $moved [fanin_names [get_pins $pin]]]
    }
    if {[llength $hits] == 0 && $how eq "through"} {
      set hits [moved_in $moved [downstream_names [get_pins $pin]]]
    }
    if {[llength $hits] == 0 && $side ne "limit"} {
      set hits [moved_in $moved [side_load_names [get_pins $pin]]]
    }
    if {[llength $hits] == 0} {
      incr unplaced
    }
    foreach name $hits {
      dict set back $name 1
    }
  }
  dict for {session failures} [all_sessions child_check $limit] {
    foreach failure $failures {
      lassign $failure pin side how slack names
      lappend reasons "$session $pin $side $slack"
      if {$names eq "-"} {
        continue
      }
      set hits [moved_in $moved $names]
      if {[llength $hits] == 0 && $side ne "limit"} {
        set hits [moved_in $moved [session_call $session fanin_of $pin]]
      }
      if {[llength $hits] == 0 && $how eq "through"} {
        set hits [moved_in $moved [session_call $session downstream_of $pin]]
      }
      if {[llength $hits] == 0 && $side ne "limit"} {
        set hits [moved_in $moved [session_call $session side_loads_of $pin]]
      }
      if {[llength $hits] == 0} {
        incr unplaced
      }
      foreach name $hits {
        dict set back $name 1
      }
    }
  }
  if {[llength $reasons] == 0} {
    return [list {} ""]
  }
  # Failures with no move near them may follow from the moves that are
  # taken back for the others, so the round takes back those first, and the
  # whole round only when nothing else is found.
  if {$clock_only || [dict size $back] == 0} {
    return [list [dict keys $moved] "[llength $reasons] failures, $unplaced with no move in their cones ([lrange $reasons 0 2])"]
  }
  return [list [dict keys $back] "[llength $reasons] failures ([lrange $reasons 0 2])"]
}

# Moves in every session, and the constraints read again where a clock
# arrival may have moved
proc move_all {moves} {
  apply_moves $moves
  all_sessions apply_moves $moves
  set clocked 0
  foreach {name master} $moves {
    if {[dict exists $::clock_cells $name] || [is_register [find_inst $name]]} {
      set clocked 1
      break
    }
  }
  if {$clocked} {
    foreach name [dict keys $::children] {
      session_send $name session_constraints_again
    }
    session_constraints $::func_sdc
    foreach name [dict keys $::children] {
      session_reply $name
    }
  }
  return $clocked
}

# The flavours that the settings let each kind of cell take
proc allowed {name flavour} {
  global clock_cells recover_clock_vts recover_register_vts recover_logic_vts
  if {[dict exists $clock_cells $name]} {
    return [expr {$flavour in $recover_clock_vts}]
  } elseif {[is_register [find_inst $name]]} {
    return [expr {$flavour in $recover_register_vts}]
  }
  return [expr {$flavour in $recover_logic_vts}]
}

# One round: move the given cells to a flavour, then take back moves until
# every rule holds. Returns the names kept.
proc round {label names to} {
  global recover_revert_passes
  set moved [dict create]
  set moves {}
  foreach name $names {
    set master [[master_of $name] getName]
    set twin [twin_of $master $to]
    if {$twin ne "" && [allowed $name $to]} {
      dict set moved $name $master
      lappend moves $name $twin
    }
  }
  if {[dict size $moved] == 0} {
    return {}
  }
  move_all $moves
  set tried [dict size $moved]
  for {set pass 0} {$pass < $recover_revert_passes} {incr pass} {
    lassign [broken_moves $moved] back reason
    if {$reason eq ""} {
      break
    }
    note "  $label: [llength $back] moves taken back for $reason"
    set undo {}
    foreach name $back {
      lappend undo $name [dict get $moved $name]
      dict unset moved $name
    }
    move_all $undo
    if {[dict size $moved] == 0} {
      break
    }
  }
  if {$pass == $recover_revert_passes} {
    set undo {}
    dict for {name master} $moved {
      lappend undo $name $master
    }
    move_all $undo
    set moved [dict create]
    note "  $label: still broken after $recover_revert_passes passes, taken back whole"
  }
  note [format "%-30s tried %6d kept %6d  setup %.1f hold %.1f" $label $tried [dict size $moved] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  return [dict keys $moved]
}

# The moves so far against the layout as read, one instance a line
proc write_moves {file} {
  set handle [open $file w]
  puts $handle "instance\tfrom\tto"
  set counts [dict create]
  set changed 0
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [inst_name $inst]
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
      dict incr counts [flavour_of $master]
    }
    if {[dict get $::original $name] ne $master} {
      puts $handle "$name\t[dict get $::original $name]\t$master"
      incr changed
    }
  }
  close $handle
  set ::moves_written [list $changed $counts]
}

proc slvt_share {} {
  set counts [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    dict incr counts [flavour_of [$master getName]]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [expr {double([dict exists $counts SL] ? [dict get $counts SL] : 0) / $total}]
}

record_start
set start_slvt_share [slvt_share]

# Clock tree
# Buffers move from SLVT to LVT one level of the tree at a time, counted from
# the sinks, so that each level slows alike. The tree moves before the SRAM
# floors are raised, since it moves the reads' capture clocks. Each level is
# measured at every corner for insertion, skew and the port registers'
# spread, and taken back whole if any of them or any other rule fails.
proc clock_level {name} {
  global clock_level_of clock_cells
  if {[info exists clock_level_of($name)]} {
    return $clock_level_of($name)
  }
  set level 0
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set load [inst_name [$sink getInst]]
      if {[$sink isInputSignal] && [dict exists $clock_cells $load]} {
        set level [expr {max($level, [clock_level $load] + 1)}]
      }
    }
  }
  set clock_level_of($name) $level
  return $level
}

# The buffers that drive an SRAM's clock pin launch every read and capture
# every SRAM input.
proc drives_sram_clock {name} {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach sink [[$iterm getNet] getITerms] {
        if {[[[$sink getInst] getMaster] isBlock]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc clock_check {label} {
  global insertion_max skew_max recover_port_spread_max
  set figures [dict create ss [clock_figures]]
  dict for {name result} [all_sessions child_figures] {
    if {$name ne "shift_ff"} {
      dict set figures $name [dict filter $result key insertion skew port_spread]
    }
  }
  set failed {}
  dict for {corner values} $figures {
    dict with values {
      if {$insertion > $insertion_max} {
        lappend failed "$corner insertion [format %.1f $insertion]"
      }
      if {$skew > $skew_max} {
        lappend failed "$corner skew [format %.1f $skew]"
      }
      if {$port_spread > $recover_port_spread_max} {
        lappend failed "$corner port spread [format %.1f $port_spread]"
      }
    }
  }
  set line "  $label clock:"
  dict for {corner values} $figures {
    append line [format " %s %.1f/%.1f/%.1f" $corner [dict get $values insertion] [dict get $values skew] [dict get $values port_spread]]
  }
  note "$line (insertion/skew/port spread, ps)"
  return $failed
}

if {$recover_clock_tree} {
  clock_check "before the tree moves"
  set by_level [dict create]
  foreach name $clock_candidates {
    if {[flavour_of [[master_of $name] getName]] eq "SL"} {
      dict lappend by_level [clock_level $name] $name
    }
  }
  foreach level [lsort -integer [dict keys $by_level]] {
    set names [dict get $by_level $level]
    set kept [round "clock level $level" $names L]
    if {[llength $kept] < [llength $names]} {
      if {[llength $kept] > 0} {
        set undo {}
        foreach name $kept {
          lappend undo $name [twin_of [[master_of $name] getName] SL]
        }
        move_all $undo
      }
      note "  clock level $level: [llength $names] buffers kept in SLVT"
      continue
    }
    set failed [clock_check "level $level"]
    if {[llength $failed] > 0} {
      set undo {}
      foreach name $kept {
        lappend undo $name [twin_of [[master_of $name] getName] SL]
      }
      move_all $undo
      note "  clock level $level taken back: $failed"
    }
  }
  clock_check "after the tree moves"
}

# SRAM floors
# A path that starts or ends at an SRAM and lies under the metal-only stage's
# SRAM floor is brought up to it by moving LVT cells on it to SLVT. The SLVT
# share is held to release 1.3's at the end, after the moves from SLVT.
set floor_moves 0
for {set pass 0} {$pass < $recover_floor_passes} {incr pass} {
  set batch {}
  set short {}
  foreach {pin direction} $sram_list {
    set key [expr {$direction eq "input" ? "input" : "read"}]
    if {[slack_ps $pin max] >= $sram_floor($key)} {
      continue
    }
    lappend short "[get_full_name $pin] [format %.1f [slack_ps $pin max]]"
    set how [expr {$direction eq "input" ? "-to" : "-through"}]
    foreach path_end [find_timing_paths $how $pin -path_delay max] {
      foreach path_pin [[$path_end path] pins] {
        set name [cell_name_of $path_pin]
        if {$name ne "" && [flavour_of [[master_of $name] getName]] eq "L" && ![dict exists $clock_cells $name]} {
          lappend batch $name
        }
      }
    }
  }
  if {[llength $short] == 0} {
    break
  }
  note "SRAM pins under their floor: [llength $short] ([lrange $short 0 3])"
  set batch [lsort -unique $batch]
  if {[llength $batch] > 0} {
    set kept [round "SRAM floor, pass $pass" $batch SL]
    incr floor_moves [llength $kept]
    if {[llength $kept] > 0} {
      continue
    }
  }
  # With no LVT cell left on a read's worst path, the leaf buffer that clocks
  # its capturing register moves to LVT, which delays the capture, if every
  # rule holds and the tree stays within its limits.
  if {!$recover_capture_leaves} {
    break
  }
  set leaves {}
  foreach {pin direction} $sram_list {
    if {$direction ne "output" || [slack_ps $pin max] >= $sram_floor(read)} {
      continue
    }
    foreach path_end [find_timing_paths -through $pin -path_delay max] {
      set capture [find_inst [cell_name_of [$path_end pin]]]
      set net [[$capture findITerm CLK] getNet]
      foreach iterm [$net getITerms] {
        set leaf [inst_name [$iterm getInst]]
        if {[$iterm isOutputSignal] && [dict exists $clock_cells $leaf] && ![drives_sram_clock $leaf]
            && [flavour_of [[master_of $leaf] getName]] eq "SL"} {
          lappend leaves $leaf
        }
      }
    }
  }
  set leaves [lsort -unique $leaves]
  if {[llength $leaves] == 0} {
    note "no LVT cell on the worst paths and no capture leaf buffer left to move"
    break
  }
  set kept [round "SRAM floor, capture leaves, pass $pass" $leaves L]
  if {[llength $kept] > 0 && [llength [clock_check "capture leaves"]] > 0} {
    set undo {}
    foreach name $kept {
      lappend undo $name [twin_of [[master_of $name] getName] SL]
    }
    move_all $undo
    set kept {}
  }
  incr floor_moves [llength $kept]
  if {[llength $kept] == 0} {
    break
  }
}
set still {}
foreach {pin direction} $sram_list {
  set key [expr {$direction eq "input" ? "input" : "read"}]
  if {[slack_ps $pin max] < $sram_floor($key)} {
    lappend still "[get_full_name $pin] [format %.1f [slack_ps $pin max]]"
  }
}
note "$floor_moves cells moved for the SRAM floors; [llength $still] SRAM pins still under them: $still"
record_start

# Registers and logic
# Cells move in rounds: those whose worst setup slack lies at least a
# threshold above what they need after the move, most slack first; then the
# rest in batches; then one cell from each group of equal slack (the cells of
# one worst path) a round.
proc step {label names from to} {
  global recover_thresholds recover_batch recover_greedy_rounds
  foreach threshold $recover_thresholds {
    set batch {}
    foreach name $names {
      if {[flavour_of [[master_of $name] getName]] eq $from && [cell_slack $name] >= [required $name $to] + $threshold} {
        lappend batch $name
      }
    }
    round "$label $from to $to, +$threshold" $batch $to
  }
  set rest {}
  foreach name $names {
    if {[flavour_of [[master_of $name] getName]] eq $from} {
      set room [expr {[cell_slack $name] - [required $name $to]}]
      if {$room >= 0} {
        lappend rest [list $name $room]
      }
    }
  }
  set rest [lsort -real -decreasing -index 1 $rest]
  for {set first 0} {$first < [llength $rest]} {incr first $recover_batch} {
    set batch {}
    foreach entry [lrange $rest $first [expr {$first + $recover_batch - 1}]] {
      set name [lindex $entry 0]
      if {[cell_slack $name] >= [required $name $to]} {
        lappend batch $name
      }
    }
    round "$label $from to $to, batch $first" $batch $to
  }
  set exhausted [dict create]
  for {set pass 0} {$pass < $recover_greedy_rounds} {incr pass} {
    set pick [dict create]
    foreach name $names {
      if {[dict exists $exhausted $name] || [flavour_of [[master_of $name] getName]] ne $from} {
        continue
      }
      set slack [cell_slack $name]
      if {$slack < [required $name $to]} {
        continue
      }
      set key [format %.2f $slack]
      set width [[master_of $name] getWidth]
      if {![dict exists $pick $key] || $width > [lindex [dict get $pick $key] 1]} {
        dict set pick $key [list $name $width]
      }
    }
    set batch [lmap entry [dict values $pick] {lindex $entry 0}]
    if {[llength $batch] == 0} {
      break
    }
    set kept [round "$label $from to $to, pick $pass" $batch $to]
    if {[llength $kept] == 0} {
      continue
    }
    set keep [dict create]
    foreach name $kept {
      dict set keep $name 1
    }
    foreach name $batch {
      if {![dict exists $keep $name]} {
        dict set exhausted $name 1
      }
    }
  }
}

# Paths held to their own slack
# An endpoint under the margin, an SRAM pin under its keep and a cell on an
# SRAM path under its keep may get no worse, and nearly any move in their
# fan-in or beside it changes them by a little through slew and load. The
# cells there keep their flavour, so that the rounds spend their passes on
# the moves that can stay.
set held_ends {}
dict for {name floor} $endpoint_floor {
  if {$floor < $recover_setup_margin} {
    lappend held_ends [get_pins $name]
  }
}
set held_reads {}
dict for {name entry} $sram_floor_of {
  lassign $entry direction floor
  if {$direction eq "input" && $floor < $sram_keep(input,L)} {
    lappend held_ends [get_pins $name]
  } elseif {$direction eq "output" && $floor < $sram_keep(read,L)} {
    lappend held_reads [get_pins $name]
  }
}
dict for {name slack} $protected {
  foreach pin [pins_of $name] {
    if {[get_property $pin direction] eq "output"} {
      lappend held_reads $pin
    }
  }
}
set frozen [dict create]
foreach name [concat [fanin_names $held_ends] [side_load_names $held_ends] [downstream_names $held_reads]] {
  dict set frozen $name 1
}
set logic [lmap name $logic {if {[dict exists $frozen $name]} continue; set name}]
set registers [lmap name $registers {if {[dict exists $frozen $name]} continue; set name}]
note "[llength $held_ends] endpoints and [llength $held_reads] SRAM read pins and cell outputs held to their own slack; [dict size $frozen] cells around them keep their flavour; [llength $logic] logic cells and [llength $registers] registers may move"

foreach {kind from to} $recover_steps {
  if {$kind eq "registers" && $recover_registers} {
    step registers $registers $from $to
  } elseif {$kind eq "logic"} {
    step logic $logic $from $to
  }
  write_moves $dir/moves_after_${kind}_$to.tsv
  note "after the $kind step to $to: [lindex $moves_written 0] cells changed, by flavour [lindex $moves_written 1]"
}

# Moves elsewhere can slow a path through an earlier move by its slew alone.
# A cell left under what its flavour needs goes one step faster.
set mended {}
foreach name [concat $logic $registers] {
  set master [[master_of $name] getName]
  set flavour [flavour_of $master]
  set from [flavour_of [dict get $original $name]]
  if {$flavour ne $from && [slower $from $flavour] && [cell_slack $name] < [required $name $flavour]} {
    set faster [twin_of $master [expr {$flavour eq "R" ? "L" : "SL"}]]
    if {$faster ne ""} {
      lappend mended $name $faster
    }
  }
}
if {[llength $mended] > 0} {
  move_all $mended
}
note "[expr {[llength $mended] / 2}] cells under what their flavour needs went one step faster"

# Cells that the closure put into RVT keep the RVT margin as well. The timing
# ECO raises those under it on the router's estimate, and the detailed
# routing after that and the moves here can take a few ps more; any RVT
# cell left under the margin takes its LVT twin.
set short {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [flavour_of [$master getName]] ne "R" || [is_spare $inst] || [string match TIE* [$master getName]]} {
    continue
  }
  set name [inst_name $inst]
  if {[cell_slack $name] < $recover_rvt_margin} {
    lappend short $name
  }
}
set raised [round "RVT under the RVT margin to L" $short L]
note "[llength $raised] of [llength $short] RVT cells under the RVT margin went to LVT"

lassign [broken_moves [dict create]] back reason
if {$reason ne ""} {
  error "recovery: a rule is broken at the end: $reason"
}

# Tables after the moves, the moves, and the result
write_table $dir/tables/after_ss_func.csv
dict for {name setting} $children {
  session_call $name write_table $dir/tables/after_[lindex $setting 0]_[expr {$name eq "shift_ff" ? "shift" : "func"}].csv
}
if {$recover_clock_tree} {
  clock_check "final"
}

write_moves $dir/moves.tsv
note [format "after: setup %.1f ps, hold %.1f ps; %d cells changed; cells by flavour %s; SLVT share %.2f %%" \
  [sta::worst_slack -max] [sta::worst_slack -min] [lindex $::moves_written 0] [lindex $::moves_written 1] [expr {100 * [slvt_share]}]]
if {[slvt_share] > $start_slvt_share} {
  error "recovery: the SLVT share ends at [format %.2f [expr {100 * [slvt_share]}]] %, over the [format %.2f [expr {100 * $start_slvt_share}]] % it started from"
}
foreach name [dict keys $children] {
  session_close $name
}
close $log
