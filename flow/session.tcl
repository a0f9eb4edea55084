# Timing sessions of one corner and one constraint file each, read in
# sign-off's order: the libraries of the corner, the layout, the parasitics,
# then the constraints. The port budgets count from the register nearest the
# mean clock arrival, which the constraints pick as they are read, on the
# parasitics in hand and among the corners loaded. A session with two corners
# picks another register, so every figure that a rule reads comes from a
# session like these.

# The sequential cells come from the run-time copies that sign-off and the
# hand-off read too (flow/handoff_liberty.tcl).
source [file join [file dirname [info script]] handoff_liberty.tcl]

# Sessions time the layout at the typical corner too, which the layout
# stages leave out.
proc session_libraries {corner} {
  global corner_tags
  set stage_tags $corner_tags
  set corner_tags {ss SS tt TT ff FF}
  set files [corner_libraries $corner]
  set corner_tags $stage_tags
  foreach file $files {
    read_liberty $file
  }
}

# Constraints, read again whenever a clock arrival may have moved
proc session_constraints {sdc} {
  set ::clock_tree_built 1
  tee -variable sdc_log [list read_sdc $sdc]
  regsub -all -line {^\[WARNING STA-1122\] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/X(N)?OR2x[12]_ASAP7_75t_R [AB] to Y: the linked cell has no such group, so it is passed by\.$} \
    $sdc_log {} sdc_log
  if {[regexp -line {^\[(WARNING|ERROR) STA-.*$} $sdc_log message]} {
    error "constraints $sdc: $message"
  }
  set ::session_sdc $sdc
}

# A layout as a database (.odb) or a DEF
proc open_session {layout corner sdc spef} {
  session_libraries $corner
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
    if {[[ord::get_db] findMaster INVx2_ASAP7_75t_R] eq "NULL"} {
      read_lef $::rvt_lef
    }
  } else {
    read_physical_libraries
    read_def $layout
  }
  read_spef $spef
  session_constraints $sdc
  set ::session_corner $corner
}

# Slack of a pin in seconds, in either tool's dialect; empty where untimed
proc pin_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  return [sta::time_ui_sta $value]
}

# The register picked for each clock's port budgets, from the constraints
# as read
proc session_references {} {
  set found {}
  foreach clock {core_clk ring_clk} {
    lassign [at_mean_arrival $clock] -> name -> pin
    lappend found $clock [expr {$pin eq "" ? "" : [get_full_name $pin]}]
  }
  return $found
}

# Session servers
# A stage keeps its other corners in sessions of their own, each in a child
# process of the same tool. The child takes one command a line and answers
# with a header and the result.
proc session_serve {} {
  fconfigure stdout -translation lf
  puts "@@ready"
  flush stdout
  while {[gets stdin line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set status [catch {uplevel #0 $line} result]
    set status [expr {$status == 1 ? "error" : "ok"}]
    puts "@@$status [string length $result]"
    puts -nonewline $result
    puts ""
    flush stdout
    if {$line eq "session_stop"} {
      break
    }
  }
}

proc session_stop {} {
  return stopped
}

# Parent side: start a child with the settings given as environment
# variables, at this many threads. The child loads while the parent goes on,
# and session_ready waits for it.
proc session_start {name script settings threads log} {
  global session_channels
  foreach {key value} $settings {
    set ::env($key) $value
  }
  set ::env(THREADS) $threads
  set command [list | [info nameofexecutable] -no_init -no_splash -threads $threads $script 2>@1]
  set channel [open $command r+]
  fconfigure $channel -translation lf -buffering line
  dict set session_channels $name [list $channel [open $log w]]
}

proc session_ready {name} {
  session_reply $name
}

proc session_reply {name} {
  global session_channels
  lassign [dict get $session_channels $name] channel log
  while {1} {
    if {[gets $channel line] < 0} {
      error "session $name ended without an answer (see its log)"
    }
    if {[regexp {^@@ready$} $line]} {
      return ""
    }
    if {[regexp {^@@(ok|error) (\d+)$} $line -> status length]} {
      set result [read $channel $length]
      gets $channel
      if {$status eq "error"} {
        error "session $name: $result"
      }
      return $result
    }
    puts $log $line
    flush $log
  }
}

proc session_send {name args} {
  global session_channels
  set channel [lindex [dict get $session_channels $name] 0]
  puts $channel $args
  flush $channel
}

proc session_call {name args} {
  session_send $name {*}$args
  return [session_reply $name]
}

proc session_close {name} {
  global session_channels
  lassign [dict get $session_channels $name] channel log
  catch {session_call $name session_stop}
  catch {close $channel}
  close $log
  dict unset session_channels $name
}
