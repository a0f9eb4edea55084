# Rules of the leakage recovery that every timing session reads alike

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

proc block {} {
  return [ord::get_db_block]
}

# Instance names as the timer spells them. A database read from DEF keeps
# the DEF's escapes in its names.
proc inst_name {inst} {
  return [string map {"\\" ""} [$inst getName]]
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {"[" "\\[" "]" "\\]"} $name]]
  }
  return $inst
}

# Moves as a list of instance and master names
proc apply_moves {moves} {
  set db [ord::get_db]
  foreach {name master} $moves {
    set inst [find_inst $name]
    set target [$db findMaster $master]
    if {$inst eq "NULL" || $target eq "NULL"} {
      error "apply_moves: no instance $name or master $master"
    }
    $inst swapMaster $target
  }
  return [expr {[llength $moves] / 2}]
}

# Slack in ps from the timer's property; 1e30 where nothing is timed
proc slack_ps {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return 1e30
  }
  return $value
}

proc pins_of {name} {
  global pin_cache
  if {![info exists pin_cache($name)]} {
    set pin_cache($name) [get_pins -of_objects [get_cells $name]]
  }
  return $pin_cache($name)
}

proc cell_slack {name} {
  set worst 1e30
  foreach pin [pins_of $name] {
    set worst [expr {min($worst, [slack_ps $pin max])}]
  }
  return $worst
}

proc cell_name_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  return [get_full_name $cell]
}

# Registers by leaf clock net, for the clock pin load that a register adds
proc leaf_registers {} {
  global leaf_of leaf_members
  if {[info exists leaf_of]} {
    return
  }
  set leaf_of [dict create]
  set leaf_members [dict create]
  foreach inst [[block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [[$iterm getNet] getName]
    dict set leaf_of [inst_name $inst] $net
    dict lappend leaf_members $net [inst_name $inst]
  }
}

# Cells whose move could have changed a path: the path's cells, the drivers
# of their inputs (slew), the loads of their outputs (pin load), and the
# registers that share a leaf clock net with its registers
proc near_path {path_end} {
  global leaf_of leaf_members
  leaf_registers
  set on_path [dict create]
  set inputs {}
  set outputs {}
  foreach pin [[$path_end path] pins] {
    set name [cell_name_of $pin]
    if {$name eq "" || [dict exists $on_path $name]} {
      continue
    }
    dict set on_path $name 1
    foreach cell_pin [pins_of $name] {
      if {[get_property $cell_pin direction] eq "input"} {
        lappend inputs $cell_pin
      } else {
        lappend outputs $cell_pin
      }
    }
  }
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
  foreach name [dict keys $on_path] {
    if {[dict exists $leaf_of $name]} {
      foreach mate [dict get $leaf_members [dict get $leaf_of $name]] {
        dict set near $mate 1
      }
    }
  }
  return [dict keys $near]
}

# Cells near the worst path to a pin (or through it, for an SRAM output)
proc near_failure {pin side how} {
  if {$how eq "through"} {
    set path_ends [find_timing_paths -through $pin -path_delay $side]
  } else {
    set path_ends [find_timing_paths -to $pin -path_delay $side]
  }
  set names {}
  foreach path_end $path_ends {
    lappend names {*}[near_path $path_end]
  }
  return [lsort -unique $names]
}

# Every cell in the fan-in of the given pins, with the registers on their
# leaf clock nets
proc fanin_names {pins} {
  global leaf_of leaf_members
  leaf_registers
  set names [dict create]
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    set name [get_full_name $cell]
    dict set names $name 1
    if {[dict exists $leaf_of $name]} {
      foreach mate [dict get $leaf_members [dict get $leaf_of $name]] {
        dict set names $mate 1
      }
    }
  }
  return [dict keys $names]
}

# The loads of every cell in the fan-in of the given pins: a move there
# changes a path's net load without lying on the path
proc side_load_names {pins} {
  set outputs {}
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
  }
  if {[llength $outputs] == 0} {
    return {}
  }
  return [lmap cell [get_fanout -from $outputs -flat -only_cells -levels 1] {get_full_name $cell}]
}

# For a failure read through a pin: every cell in the fan-in of the
# endpoints that the pin reaches
proc downstream_names {pins} {
  set ends [get_fanout -from $pins -flat -endpoints_only]
  if {[llength $ends] == 0} {
    return {}
  }
  return [concat [fanin_names $ends] [side_load_names $ends]]
}

proc downstream_of {name} {
  return [downstream_names [get_pins $name]]
}

proc side_loads_of {name} {
  return [side_load_names [get_pins $name]]
}

proc limit_violators {} {
  tee -variable report -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# SRAM pins other than the clock, by direction
proc sram_pins {} {
  global sram_clock_pin
  set found {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [inst_name $inst]]] {
      set direction [get_property $pin direction]
      if {$direction in {input output} && [get_property $pin lib_pin_name] ne $sram_clock_pin} {
        lappend found $pin $direction
      }
    }
  }
  return $found
}

# Clock figures of one corner in ps: insertion (latest late arrival at a
# core clock sink), skew (spread of the mid arrivals of the core clock's
# registers and SRAM clock pins), and the port registers' largest distance
# from their clock's mean register arrival, which sign-off bounds
proc clock_figures {} {
  global sram_clock_pin core_clock_port port_registers
  set arrivals [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin_name $sram_clock_pin
    } elseif {[is_register $inst]} {
      set pin_name CLK
    } else {
      continue
    }
    set pin [get_pins [inst_name $inst]/$pin_name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set clock [get_full_name [lindex $clocks 0]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set arrivals [inst_name $inst] [list $clock [$master isBlock] $early $late]
  }
  set insertion -1e30
  set mid_min 1e30
  set mid_max -1e30
  set sums [dict create]
  set counts [dict create]
  dict for {name entry} $arrivals {
    lassign $entry clock macro early late
    set mid [expr {($early + $late) / 2}]
    if {$clock eq $core_clock_port} {
      set insertion [expr {max($insertion, $late)}]
      set mid_min [expr {min($mid_min, $mid)}]
      set mid_max [expr {max($mid_max, $mid)}]
    }
    if {!$macro} {
      dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + $mid}]
      dict incr counts $clock
    }
  }
  set spread 0.0
  foreach name $port_registers {
    if {![dict exists $arrivals $name]} {
      error "clock_figures: port register $name has no clock arrival"
    }
    lassign [dict get $arrivals $name] clock macro early late
    set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
    set spread [expr {max($spread, abs(($early + $late) / 2 - $mean))}]
  }
  return [list insertion $insertion skew [expr {$mid_max - $mid_min}] port_spread $spread]
}

# Registers on port paths: where an input port's paths end and an output
# port's paths start
proc find_port_registers {constant_ports} {
  global port_registers
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input" && $name ni $constant_ports} {
      lappend inputs $port
    } elseif {$direction eq "output"} {
      lappend outputs $port
    }
  }
  set names [dict create]
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to $outputs -flat -startpoints_only]] {
    set name [cell_name_of $pin]
    if {$name ne ""} {
      set inst [find_inst $name]
      if {[is_register $inst]} {
        dict set names $name 1
      }
    }
  }
  set port_registers [dict keys $names]
  return [llength $port_registers]
}

# Endpoint table in the form of scripts/timing_table.tcl
proc write_table {file} {
  set report [open $file w]
  foreach {clock pin} [session_references] {
    puts $report "# reference $clock $pin"
  }
  puts $report "pin,setup_ps,hold_ps"
  foreach pin [sta::endpoints] {
    set row [get_full_name $pin]
    foreach side {max min} {
      set value [slack_ps $pin $side]
      append row "," [expr {$value > 1e20 ? "" : [format %.3f $value]}]
    }
    puts $report $row
  }
  close $report
  return $file
}
