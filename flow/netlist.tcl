# Netlist tracing through buffers, inverters and clock gates

proc is_spare {inst} {
  return [string match "$::spare_prefix*" [$inst getName]]
}

# Spare flops are no registers of the design.
proc is_register {inst} {
  return [expr {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && ![is_spare $inst]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Registers whose data input the net reaches through buffers and inverters
proc registers_fed_by {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_register $inst] && $pin eq "D"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $found
}

proc registers_behind {registers} {
  set found {}
  foreach inst $registers {
    lappend found {*}[registers_fed_by [output_net $inst]]
  }
  return $found
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc reset_synchronizer_registers {} {
  global reset_ports
  set first {}
  foreach port $reset_ports {
    lappend first {*}[registers_fed_by [port_net $port]]
  }
  return [concat $first [registers_behind $first]]
}

# Clock port that reaches a register, through buffers and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}
