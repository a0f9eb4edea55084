# Threshold flavours of the clock tree and the registers against the settings
#
# Sourced by the floorplan check, which holds the settings' own masters and
# the placed registers to the flavours that the layout is built in, and run
# alone on the final layout (FINAL=1), where the leakage recovery may have
# raised them to the flavours that its settings name.

if {![info exists block]} {
  set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
  source $flow_dir/common.tcl
  set failures {}
  proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
  }
  read_physical_libraries
  read_def $::env(DEF)
  set block [ord::get_db_block]
  set standalone 1
} else {
  set standalone 0
}

if {[info exists ::env(FINAL)] && $::env(FINAL)} {
  source $flow_dir/margins.tcl
  source $flow_dir/recover_config.tcl
  set clock_flavours $recover_clock_vts
  set register_flavours_allowed $recover_register_vts
  set logic_flavours $recover_logic_vts
} else {
  set clock_flavours [lsort -unique [list $clock_tree_vt $sram_clock_vt]]
  set register_flavours_allowed $register_vts
  set logic_flavours $logic_vts
  foreach master [concat $cts_buffers [list $cts_root_buffer]] {
    if {![string match "*_ASAP7_75t_$clock_tree_vt" $master]} {
      fail "clock tree buffer $master is not of the clock tree's flavour $clock_tree_vt"
    }
  }
  if {![string match "*_ASAP7_75t_$sram_clock_vt" $sram_clock_buffer]} {
    fail "SRAM clock buffer $sram_clock_buffer is not of the flavour $sram_clock_vt"
  }
}

proc flavour_of_master {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

# The clock tree: every buffer and inverter that a clock port reaches
# through buffers, inverters and clock gates
set tree [dict create]
set pending {}
foreach port [list $core_clock_port $ring_clock_port] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is not connected"
    continue
  }
  lappend pending [$bterm getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_spare $inst] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} $master] || [dict exists $tree [$inst getName]]} {
      continue
    }
    dict set tree [$inst getName] $master
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      }
    }
  }
}

set clock_counts [dict create]
set register_counts [dict create]
set logic_counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set flavour [flavour_of_master $master]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER} || $flavour eq ""} {
    continue
  }
  if {[dict exists $tree [$inst getName]]} {
    dict incr clock_counts $flavour
    if {[string match ICG* $master]} {
      if {$flavour ni $register_flavours_allowed} {
        fail "clock gate [$inst getName] is $master, not of the registers' flavours $register_flavours_allowed"
      }
    } elseif {$flavour ni $clock_flavours} {
      fail "clock tree cell [$inst getName] is $master, not of the clock tree's flavours $clock_flavours"
    }
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master] && ![is_spare $inst]} {
    dict incr register_counts $flavour
    if {$flavour ni $register_flavours_allowed} {
      fail "register [$inst getName] is $master, not of the registers' flavours $register_flavours_allowed"
    }
  } elseif {![is_spare $inst] && ![string match TIE* $master]} {
    dict incr logic_counts $flavour
    if {$flavour ni $logic_flavours} {
      fail "cell [$inst getName] is $master, not of the logic's flavours $logic_flavours"
    }
  }
}
puts "clock tree by flavour: $clock_counts (allowed: $clock_flavours)"
puts "registers by flavour: $register_counts (allowed: $register_flavours_allowed)"
puts "logic by flavour: $logic_counts (allowed: $logic_flavours)"

if {$standalone} {
  if {[llength $failures] > 0} {
    puts "flavour check: [llength $failures] failures"
    exit 1
  }
  puts "flavour check: passed"
}
