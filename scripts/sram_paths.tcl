# Slack of the SRAM paths through each standard cell, at one corner, in a
# timing session as sign-off opens it (flow/session.tcl)

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl
source $flow_dir/margins.tcl
source $flow_dir/session.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
open_session $::env(DEF) $corner $::env(SDC) $::env(PARASITICS)
report_worst_slack -max -digits 1

# A pair is a direction, an SRAM pin and a standard cell, and its slack is that
# of the worst path between the pin and the cell. Pairs are listed under the
# largest keep of their direction, so only pins under it have any. A pair at or
# above it meets the rule whatever the cell's flavour and reference.
foreach direction {read input} {
  set listed($direction) 0
  foreach key [array names sram_keep $direction,*] {
    set listed($direction) [expr {max($listed($direction), $sram_keep($key))}]
  }
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Setup slack of a pin in ps, empty where untimed
proc pin_setup {pin} {
  set seconds [pin_slack $pin max]
  if {$seconds eq ""} {
    return ""
  }
  return [ps $seconds]
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc master_of {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] getName]
}

proc is_macro {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

proc note_cell {inst slack} {
  global worst_of
  set name [plain_name $inst]
  if {![dict exists $worst_of $name] || $slack < [lindex [dict get $worst_of $name] 1]} {
    dict set worst_of $name [list [master_of $inst] $slack]
  }
}

# Cone of an SRAM pin: the pins that a read reaches or that feed an input pin,
# as an array, and the pins of its standard cells on the side that the pairs
# are timed through (a cell's inputs for reads, its outputs for inputs)
proc cone_of {direction pin} {
  upvar in_cone in_cone
  upvar through_of through_of
  array unset in_cone
  array unset through_of
  if {$direction eq "read"} {
    set cone [get_fanout -from $pin]
    set side input
  } else {
    set cone [get_fanin -to $pin]
    set side output
  }
  foreach step $cone {
    set in_cone($step) 1
  }
  foreach step $cone {
    if {[$step is_top_level_port] || [is_macro [$step instance]]} {
      continue
    }
    if {[get_property $step direction] eq $side} {
      set through_of($step) [$step instance]
    }
  }
  return $cone
}

# Pins just outside the cone that every other path into it (reads) or out of
# it (inputs) must cross, and the output ports that inputs' cones drive
proc cone_border {direction cone} {
  upvar in_cone in_cone
  set border {}
  set ports {}
  foreach step $cone {
    if {[$step is_top_level_port] || [is_macro [$step instance]]} {
      continue
    }
    set output [expr {[get_property $step direction] eq "output"}]
    if {$direction eq "read" && $output} {
      set beyond [get_pins -of_objects [$step instance] -filter "direction == input"]
    } elseif {$direction eq "input" && $output} {
      set net [get_nets -of_objects $step]
      set beyond [get_pins -of_objects $net -filter "direction == input"]
      lappend ports {*}[get_ports -quiet -of_objects $net]
    } elseif {$direction eq "input"} {
      set beyond [get_pins -of_objects [$step instance] -filter "direction == output"]
    } else {
      continue
    }
    foreach pin $beyond {
      if {![info exists in_cone($pin)]} {
        lappend border $pin
      }
    }
  }
  return [list [lsort -unique $border] [lsort -unique $ports]]
}

# Only the paths of one SRAM pin are left timed: the launches outside the cone
# and the border are false paths for setup. None of them is named in the
# constraints, so taking them out again leaves the constraints as they were.
# The path enumeration cannot serve instead: with -unique_paths_to_endpoint or
# -unique_edges_to_endpoint it skips paths (a read pin of release 1.3 gave
# other pairs at 5,000 and 20,000 paths), and without either it returns a
# path once for every pattern of rise and fall along it.
proc isolate {direction pin} {
  global launch_pins
  upvar in_cone in_cone
  upvar through_of through_of
  set cone [cone_of $direction $pin]
  lassign [cone_border $direction $cone] border ports
  set kept([$pin instance]) 1
  if {$direction eq "input"} {
    foreach step $cone {
      if {![$step is_top_level_port]} {
        set kept([$step instance]) 1
      }
    }
  }
  set launches {}
  foreach clock_pin $launch_pins {
    if {![info exists kept([$clock_pin instance])]} {
      lappend launches $clock_pin
    }
  }
  set exceptions {}
  foreach {key objects} [list -from $launches -through $border -to $ports] {
    if {[llength $objects] > 0} {
      set_false_path -setup $key $objects
      lappend exceptions $key $objects
    }
  }
  return $exceptions
}

proc release {exceptions} {
  foreach {key objects} $exceptions {
    unset_path_exceptions -setup $key $objects
  }
}

# A read launches from one register pin, so once it is isolated each pin of
# its cone carries the read's arrival alone and the pin's slack is that of the
# worst path from the read through it.
proc settle_read {pin} {
  set exceptions [isolate read $pin]
  foreach step [array names through_of] {
    set slack [pin_setup $step]
    if {$slack ne ""} {
      note_cell $through_of($step) $slack
    }
  }
  release $exceptions
}

# Paths into an input pin launch from many registers. Where one register's
# arrival is far below another's, the timer drops it (clock reconvergence
# pessimism is kept per launching clock pin), so a pin's slack upstream can
# miss a path into the SRAM. So each query here takes the worst path into the
# pin through the cells still open, which is the worst path of every open cell
# on it, and settles those cells. The isolation only makes the queries faster.
proc settle_input {pin} {
  global listed statistics
  set exceptions [isolate input $pin]
  set open [dict create]
  foreach step [array names through_of] {
    dict lappend open $through_of($step) $step
  }
  while {[dict size $open] > 0} {
    dict incr statistics queries
    set worst ""
    foreach end [find_timing_paths -to $pin -through [concat {*}[dict values $open]] -path_delay max \
        -slack_max $listed(input)] {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      break
    }
    set slack [ps [$worst slack]]
    set path [$worst path]
    set start [[$path start_path] pin]
    set settled 0
    foreach step [$path pins] {
      if {[info exists through_of($step)] && [dict exists $open $through_of($step)]} {
        note_cell $through_of($step) $slack
        dict unset open $through_of($step)
        incr settled
      }
      if {$step eq $start} {
        break
      }
    }
    if {$settled == 0} {
      error "sram_paths: the worst path into [plain_name $pin] through its open cells crosses none of them"
    }
  }
  release $exceptions
}

# SRAM pins
set launch_pins [all_registers -clock_pins]
set sram_pins {}
foreach cell [get_cells *] {
  if {![is_macro $cell]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ne $sram_clock_pin} {
      lappend sram_pins $pin [expr {[get_property $pin direction] eq "output" ? "read" : "input"}]
    }
  }
}

if {[llength $sram_pins] == 0} {
  error "sram_paths: no SRAM pin found"
}

# Slice of the pins
# Sessions side by side (SLICE of COUNT) each take every COUNT-th SRAM pin, so
# that the pins under the listing limit, which hold nearly all of the time,
# spread over the slices. scripts/sram_merge.py puts the slices' rows back in
# the order of a single session.
set slice_count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 1}]
set slice [expr {[info exists ::env(SLICE)] ? $::env(SLICE) : 0}]
if {![string is integer -strict $slice_count] || ![string is integer -strict $slice] || $slice_count < 1
    || $slice < 0 || $slice >= $slice_count} {
  error "sram_paths: no slice $slice of $slice_count"
}

# One row a pin, then one a pair
set started [clock milliseconds]
set worst_before [sta::worst_slack -max]
set statistics [dict create pins 0 queries 0 pairs 0]
set rows {}
set index -1
foreach {pin direction} $sram_pins {
  if {[incr index] % $slice_count != $slice} {
    continue
  }
  set name [plain_name $pin]
  set slack [pin_setup $pin]
  if {$slack eq ""} {
    lappend rows "pin,$direction,$name,,,"
    continue
  }
  lappend rows [format "pin,%s,%s,,,%.4f" $direction $name $slack]
  if {$slack >= $listed($direction)} {
    continue
  }
  dict incr statistics pins
  set worst_of [dict create]
  set pin_started [clock milliseconds]
  if {$direction eq "read"} {
    settle_read $pin
  } else {
    settle_input $pin
  }
  puts [format "sram_paths: %s %s, %d cells, %.1f s" $direction $name [dict size $worst_of] \
    [expr {([clock milliseconds] - $pin_started) / 1000.0}]]
  foreach cell [lsort [dict keys $worst_of]] {
    lassign [dict get $worst_of $cell] master slack
    if {$slack < $listed($direction)} {
      lappend rows [format "path,%s,%s,%s,%s,%.4f" $direction $name $cell $master $slack]
      dict incr statistics pairs
    }
  }
}

# The isolation must leave the session as the constraints made it.
if {[sta::worst_slack -max] != $worst_before} {
  error "sram_paths: the worst setup slack moved from $worst_before to [sta::worst_slack -max] s"
}

set cost [format "%d pins under the limit, %d worst-path queries, %d pairs, %.1f s" \
  [dict get $statistics pins] [dict get $statistics queries] [dict get $statistics pairs] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
set report [open $::env(REPORT) w]
puts $report "# SRAM paths of $::env(DEF) at $corner under $::env(SDC)"
puts $report "# listed_ps read=$listed(read) input=$listed(input)"
if {[info exists ::env(COUNT)]} {
  puts $report "# slice $slice of $slice_count, [expr {[llength $sram_pins] / 2}] SRAM pins"
}
puts $report "# cost $cost"
puts $report "kind,direction,pin,cell,master,slack_ps"
puts $report [join $rows "\n"]
close $report
puts "sram_paths: $cost"
