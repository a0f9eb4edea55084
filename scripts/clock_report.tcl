# Clock insertion at the port registers and macros, and core skew, at one corner

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/config.tcl
source $flow_dir/netlist.tcl

set corner $::env(CORNER)
set insertion_limit [expr {[info exists ::env(INSERTION_MAX)] ? $::env(INSERTION_MAX) : $insertion_max}]
set skew_limit [expr {[info exists ::env(SKEW_MAX)] ? $::env(SKEW_MAX) : $skew_max}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extract"}]
set enforced [expr {![info exists ::env(LIMITS)] || $::env(LIMITS) ne "note"}]

# Design and one corner alone, as sign-off times it
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(DEF)
set tag [dict get $corner_tags $corner]
foreach flavor $vt_flavors {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}_${tag}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer

# Parasitics from the routed wires, written beside the report
set report_file $::env(REPORT)
if {$parasitics eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $report_file].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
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

# Register driving the net through buffers and inverters alone
proc register_behind {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[is_register $driver]} {
      return $driver
    }
    if {![is_repeater $driver]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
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

# Port registers
# Inputs reach their registers through buffers, and the LLR bus through its
# three stations, which all count as port registers.
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || $port in [list $core_clock_port $ring_clock_port]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set found [registers_fed_by $net]
    if {[string match llr_in_* $port]} {
      set station $found
      for {set number 2} {$number <= 3} {incr number} {
        set station [registers_behind $station]
        lappend found {*}$station
      }
    }
  } else {
    set found [register_behind $net]
    if {$found eq "NULL"} {
      set found {}
    }
  }
  foreach inst $found {
    dict lappend port_registers [$inst getName] $port
  }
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

# Every macro and port register
puts $report [format "%-56s %-8s %8s %8s  %s" sink clock early late port]
foreach name [lsort -dictionary [dict keys $kinds]] {
  lassign [dict get $arrivals $name] early late
  puts $report [format "%-56s %-8s %8.1f %8.1f  %s" $name $core_clock_port $early $late macro]
}
dict for {name ports} $port_registers {
  lassign [dict get $arrivals $name] early late
  set inst [$block findInst $name]
  set port [clock_port_of [$inst findITerm CLK]]
  set shown [lindex $ports 0]
  if {[llength $ports] > 1} {
    append shown " and [expr {[llength $ports] - 1}] more"
  }
  puts $report [format "%-56s %-8s %8.1f %8.1f  %s" $name $port $early $late $shown]
}
puts $report [format "\n%d macros, %d port registers" [dict size $kinds] [dict size $port_registers]]
puts $report [expr {$failures == 0 ? "PASS" : "FAIL"}]
close $report

set lines [split [read [set handle [open $report_file]]] "\n"]
close $handle
puts [join [lrange $lines 0 30] "\n"]
if {$failures > 0 && $enforced} {
  exit 1
}
