# Clock insertion at the port registers and macros by sink group, and core skew, at one corner

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl

set corner $::env(CORNER)
set insertion_limit [expr {[info exists ::env(INSERTION_MAX)] ? $::env(INSERTION_MAX) : $insertion_max}]
set skew_limit [expr {[info exists ::env(SKEW_MAX)] ? $::env(SKEW_MAX) : $skew_max}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extract"}]
set enforced [expr {![info exists ::env(LIMITS)] || $::env(LIMITS) ne "note"}]

source [file join [file dirname [info script]] one_corner.tcl]
set_wire_rc -clock -layer $clock_estimate_layer

# Parasitics extracted and written beside the report, read from a given SPEF
# file, or estimated from the placement
set report_file $::env(REPORT)
if {$parasitics eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $report_file].spef
  write_spef $spef
  read_spef $spef
} elseif {$parasitics eq "estimate"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sinks of each clock: register clock pins and macro clock pins
set sinks [dict create]
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm $sram_clock_pin]
    dict set kinds [$inst getName] macro
  } elseif {[is_register $inst]} {
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  set port [clock_port_of $iterm]
  if {$port eq ""} {
    error "[$inst getName] has no clock from a port"
  }
  dict lappend sinks $port $inst
}

# Sink groups
# Port registers are the registers and macros on the paths of each group of
# ports, found through the logic by the timer. The LLR bus has no logic, and its
# three stations are traced from the input pins through buffers alone.
set port_groups {
  descriptors          {desc_*}
  {completion queue}   {cq_*}
  {engine ports}       {eng_*}
  {engine completions} {cpl_*}
  {register ring}      {cfg_*}
  timebase             {time_gray*}
  resets               {core_rst_n ring_rst_n}
  scan                 {scan_in* scan_out*}
}
set groups [dict create]
dict for {group patterns} $port_groups {
  set pins {}
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  if {[llength $inputs] > 0} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if {[llength $outputs] > 0} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  # Clock gates and ports end some of these paths too, and are no sinks.
  set members {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
      lappend members [$inst getName]
    }
  }
  if {[llength $members] == 0} {
    error "no register on the paths of $group ($patterns)"
  }
  dict set groups $group [lsort -unique $members]
}

set station {}
foreach bterm [$block getBTerms] {
  if {[string match llr_in_* [$bterm getName]]} {
    lappend station {*}[registers_fed_by [$bterm getNet]]
  }
}
for {set number 1} {$number <= 3} {incr number} {
  if {[llength $station] == 0} {
    error "LLR station $number has no register"
  }
  dict set groups "LLR station $number" [lsort -unique [lmap inst $station {$inst getName}]]
  set station [registers_behind $station]
}

# Macros by role
foreach name [lsort -dictionary [dict keys $kinds]] {
  set master [[[$block findInst $name] getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    set group "ring memories"
  } elseif {$master eq "fakeram7_128x64"} {
    set group "context memories"
  } elseif {[string match $cq_macro_pattern $name]} {
    set group "completion queue memories"
  } else {
    set group "successor lists"
  }
  dict lappend groups $group $name
}

# Arrivals
proc arrival {inst} {
  global sram_clock_pin
  set pin_name [expr {[[$inst getMaster] isBlock] ? $sram_clock_pin : "CLK"}]
  set pin [get_pins [$inst getName]/$pin_name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [list $early $late]
}

set report [open $report_file w]
puts $report "Clock arrival at $corner, rising edge, in ps. Late arrivals carry the late derate and"
puts $report "are held to the insertion limit. Skew takes each sink midway between early and late."
puts $report ""

set failures 0
dict for {port members} $sinks {
  set late_max -inf
  set mid_min inf
  set mid_max -inf
  set mid_sum 0.0
  set macro_min inf
  set macro_max -inf
  set register_mid_sum 0.0
  set registers 0
  foreach inst $members {
    lassign [arrival $inst] early late
    set mid [expr {($early + $late) / 2}]
    dict set arrivals [$inst getName] [list $early $late]
    dict set clock_of [$inst getName] $port
    if {$late > $late_max} {
      set late_max $late
      set late_sink [$inst getName]
    }
    if {$mid < $mid_min} {
      set mid_min $mid
      set early_sink [$inst getName]
    }
    if {$mid > $mid_max} {
      set mid_max $mid
      set skew_sink [$inst getName]
    }
    set mid_sum [expr {$mid_sum + $mid}]
    if {[dict exists $kinds [$inst getName]]} {
      set macro_min [expr {min($macro_min, $mid)}]
      set macro_max [expr {max($macro_max, $mid)}]
    } else {
      set register_mid_sum [expr {$register_mid_sum + $mid}]
      incr registers
    }
  }
  set skew [expr {$mid_max - $mid_min}]
  puts $report [format "clock %s: %d sinks" $port [llength $members]]
  puts $report [format "  insertion_max_ps %.1f at %s" $late_max $late_sink]
  puts $report [format "  arrival_mean_ps  %.1f" [expr {$mid_sum / [llength $members]}]]
  puts $report [format "  register_mean_ps %.1f" [expr {$register_mid_sum / max($registers, 1)}]]
  puts $report [format "  earliest_ps      %.1f at %s" $mid_min $early_sink]
  puts $report [format "  latest_ps        %.1f at %s" $mid_max $skew_sink]
  puts $report [format "  skew_ps          %.1f" $skew]
  if {$macro_max > -inf} {
    puts $report [format "  macro_span_ps    %.1f to %.1f" $macro_min $macro_max]
  }
  if {$port eq $core_clock_port} {
    if {$late_max > $insertion_limit} {
      puts $report [format "FAIL insertion %.1f ps at %s, over %.1f ps" $late_max $late_sink $insertion_limit]
      incr failures
    }
    if {$skew > $skew_limit} {
      puts $report [format "FAIL skew %.1f ps, over %.1f ps" $skew $skew_limit]
      incr failures
    }
  }
  puts $report ""
}

# Each group on each clock, and every sink of the groups
# A group's minimum is its earliest early arrival and its maximum the latest
# late arrival. Its mean and spread are taken midway between early and late.
set groups_file [open [file rootname $report_file]_groups.txt w]
puts $report [format "%-28s %-8s %6s %8s %8s %8s %8s" group clock sinks min mean max spread]
set listing {}
foreach {group members} [list "all sinks" [dict keys $arrivals] {*}$groups] {
  set by_clock [dict create]
  foreach name $members {
    if {![dict exists $arrivals $name]} {
      error "$name of $group is no clock sink"
    }
    dict lappend by_clock [dict get $clock_of $name] $name
  }
  dict for {clock names} $by_clock {
    set early_min inf
    set late_max -inf
    set mid_min inf
    set mid_max -inf
    set mid_sum 0.0
    foreach name $names {
      lassign [dict get $arrivals $name] early late
      set mid [expr {($early + $late) / 2}]
      set early_min [expr {min($early_min, $early)}]
      set late_max [expr {max($late_max, $late)}]
      set mid_min [expr {min($mid_min, $mid)}]
      set mid_max [expr {max($mid_max, $mid)}]
      set mid_sum [expr {$mid_sum + $mid}]
      if {$group ne "all sinks"} {
        lappend listing [list $group $name $clock $early $late]
      }
    }
    set row [list $group $clock [llength $names] $early_min [expr {$mid_sum / [llength $names]}] \
      $late_max [expr {$mid_max - $mid_min}]]
    puts $report [format "%-28s %-8s %6d %8.1f %8.1f %8.1f %8.1f" {*}$row]
    puts $groups_file [join [lmap value $row {
      expr {[string is double -strict $value] && ![string is integer $value] ? [format %.1f $value] : $value}
    }] "\t"]
  }
}
close $groups_file

puts $report ""
puts $report [format "%-28s %-56s %-8s %8s %8s" group sink clock early late]
foreach entry $listing {
  lassign $entry group name clock early late
  puts $report [format "%-28s %-56s %-8s %8.1f %8.1f" $group $name $clock $early $late]
}
puts $report [format "\n%d macros, %d sinks in the groups" [dict size $kinds] [llength $listing]]
puts $report [expr {$failures == 0 ? "PASS" : "FAIL"}]
close $report

set lines [split [read [set handle [open $report_file]]] "\n"]
close $handle
puts [join [lrange $lines 0 30] "\n"]
if {$failures > 0 && $enforced} {
  exit 1
}
