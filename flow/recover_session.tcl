# A timing session of the leakage recovery at one corner under one constraint
# file, served to the stage as a child process

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/session.tcl
source $flow_dir/margins.tcl
source $flow_dir/recover_config.tcl
source $flow_dir/recover_rules.tcl

# A session that fails to open answers with the error and ends, since the
# stage waits for its first answer.
if {[catch {open_session $::env(SESSION_LAYOUT) $::env(SESSION_CORNER) $::env(SESSION_SDC) $::env(SESSION_SPEF)} message]} {
  puts "@@error [string length $message]"
  puts $message
  flush stdout
  exit 1
}

# Figures before any move, which the rules hold
proc child_start {} {
  global start_hold start_sram sram_list limits_before recover_constant_ports
  set start_hold [dict create]
  foreach pin [sta::endpoints] {
    dict set start_hold [get_full_name $pin] [slack_ps $pin min]
  }
  set sram_list [sram_pins]
  set start_sram [dict create]
  foreach {pin direction} $sram_list {
    dict set start_sram [get_full_name $pin] [list [slack_ps $pin max] [slack_ps $pin min]]
  }
  set limits_before [llength [limit_violators]]
  find_port_registers $recover_constant_ports
  return [list setup [sta::worst_slack -max] hold [sta::worst_slack -min] limits $limits_before \
    endpoints [dict size $start_hold] sram_pins [dict size $start_sram]]
}

# Rule failures after a round, worst first, each as pin, check, how it is
# traced, slack and the cells near its worst path; only the first limit of
# them are traced, and the others come with a dash
proc child_check {limit} {
  global start_hold start_sram sram_list limits_before recover_hold_margin recover_setup_margin
  set failures {}
  if {[sta::worst_slack -min] < $recover_hold_margin - 0.001} {
    foreach pin [sta::endpoints] {
      set name [get_full_name $pin]
      set floor [expr {min([dict get $start_hold $name], $recover_hold_margin)}]
      set slack [slack_ps $pin min]
      if {$slack < $floor - 0.001} {
        lappend failures [list $name min to $slack]
      }
    }
  }
  foreach {pin direction} $sram_list {
    set name [get_full_name $pin]
    lassign [dict get $start_sram $name] setup hold
    set slack [slack_ps $pin max]
    if {$slack < min($setup, $recover_setup_margin) - 0.001} {
      lappend failures [list $name max [expr {$direction eq "input" ? "to" : "through"}] $slack]
    }
  }
  set result {}
  foreach failure [lsort -real -index 3 $failures] {
    lassign $failure name side how slack
    set names -
    if {[llength $result] < $limit} {
      set names [near_failure [get_pins $name] $side $how]
    }
    lappend result [list $name $side $how [format %.3f $slack] $names]
  }
  set limits [limit_violators]
  if {[llength $limits] > $limits_before} {
    foreach pin $limits {
      set found [get_pins -quiet $pin]
      if {$found eq ""} {
        error "limit report names $pin, which the timer does not find"
      }
      set names [lmap cell [get_fanin -to $found -flat -only_cells -levels 1] {get_full_name $cell}]
      lappend result [list $pin limit to 0 $names]
    }
  }
  return $result
}

proc session_constraints_again {} {
  session_constraints $::session_sdc
}

proc fanin_of {name} {
  return [fanin_names [get_pins $name]]
}

proc child_figures {} {
  return [list setup [sta::worst_slack -max] hold [sta::worst_slack -min] {*}[clock_figures]]
}

session_serve
