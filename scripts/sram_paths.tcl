# Slack of the SRAM paths through each standard cell, at one corner

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl
source $flow_dir/margins.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
source [file join [file dirname [info script]] one_corner.tcl]
read_spef $::env(PARASITICS)
# Port budgets count from the mean clock arrival, picked when the constraints
# are read, so they are read again on the parasitics.
read_sdc $::env(SDC)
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

# Paths of one pin are enumerated in slack order up to this count. Reconvergent
# logic can hold far more under the listing limit, and a pin that reaches the
# count is timed cell by cell instead (about 15 ms a cell for an input pin).
set path_count 40000

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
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

# Worst slack over every pin of a cell, on any path
proc cell_worst {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [$pin slack max]
    if {$slack ne "" && abs($slack) < 1e-6} {
      set worst [expr {min($worst, [ps $slack])}]
    }
  }
  return $worst
}

proc note_cell {inst slack} {
  global worst_of
  set name [plain_name $inst]
  if {![dict exists $worst_of $name] || $slack < [lindex [dict get $worst_of $name] 1]} {
    dict set worst_of $name [list [master_of $inst] $slack]
  }
}

# Every path of the pin under the limit, in slack order. The cells that a path
# crosses run from its end back to its startpoint; the pins before that are
# the launch clock's, which the rule leaves to the clock checks.
proc enumerate_pin {direction pin} {
  global listed path_count statistics
  set side [expr {$direction eq "read" ? "-from" : "-to"}]
  set ends [find_timing_paths $side $pin -path_delay max -group_path_count $path_count \
    -endpoint_path_count $path_count -unique_paths_to_endpoint -slack_max $listed($direction)]
  if {[llength $ends] >= $path_count} {
    return 0
  }
  dict incr statistics paths [llength $ends]
  foreach end $ends {
    set slack [ps [$end slack]]
    set start [$end startpoint]
    foreach step [[$end path] pins] {
      if {![$step is_top_level_port]} {
        set inst [$step instance]
        if {![is_macro $inst]} {
          note_cell $inst $slack
        }
      }
      if {$step eq $start} {
        break
      }
    }
  }
  return 1
}

# The worst path between the pin and each cell of its cone, one query a cell:
# through the cell's inputs that a read reaches, or through its outputs that
# feed an input pin
proc query_cells {direction pin} {
  global listed statistics
  if {$direction eq "read"} {
    set cone [get_fanout -from $pin]
    set side input
  } else {
    set cone [get_fanin -to $pin]
    set side output
  }
  set pins_of [dict create]
  foreach step $cone {
    if {[$step is_top_level_port] || [get_property $step direction] ne $side} {
      continue
    }
    set inst [$step instance]
    if {![is_macro $inst]} {
      dict lappend pins_of $inst $step
    }
  }
  dict for {inst through} $pins_of {
    if {[cell_worst $inst] >= $listed($direction)} {
      continue
    }
    dict incr statistics queries
    if {$direction eq "read"} {
      set ends [find_timing_paths -from $pin -through $through -path_delay max]
    } else {
      set ends [find_timing_paths -through $through -to $pin -path_delay max]
    }
    foreach end $ends {
      note_cell $inst [ps [$end slack]]
    }
  }
}

# SRAM pins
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

# One row a pin, then one a pair
set started [clock milliseconds]
set statistics [dict create pins 0 enumerated 0 paths 0 queries 0 pairs 0]
set rows {}
foreach {pin direction} $sram_pins {
  set name [plain_name $pin]
  set slack [$pin slack max]
  if {$slack eq "" || abs($slack) > 1e-6} {
    lappend rows "pin,$direction,$name,,,"
    continue
  }
  set slack [ps $slack]
  lappend rows [format "pin,%s,%s,,,%.4f" $direction $name $slack]
  if {$slack >= $listed($direction)} {
    continue
  }
  dict incr statistics pins
  set worst_of [dict create]
  if {[enumerate_pin $direction $pin]} {
    dict incr statistics enumerated
  } else {
    query_cells $direction $pin
  }
  foreach cell [lsort [dict keys $worst_of]] {
    lassign [dict get $worst_of $cell] master slack
    if {$slack < $listed($direction)} {
      lappend rows [format "path,%s,%s,%s,%s,%.4f" $direction $name $cell $master $slack]
      dict incr statistics pairs
    }
  }
}

set cost [format "%d pins under the limit, %d enumerated in full (%d paths), %d cells timed alone, %d pairs, %.1f s" \
  [dict get $statistics pins] [dict get $statistics enumerated] [dict get $statistics paths] \
  [dict get $statistics queries] [dict get $statistics pairs] [expr {([clock milliseconds] - $started) / 1000.0}]]
set report [open $::env(REPORT) w]
puts $report "# SRAM paths of $::env(DEF) at $corner under $::env(SDC)"
puts $report "# listed_ps read=$listed(read) input=$listed(input)"
puts $report "# cost $cost"
puts $report "kind,direction,pin,cell,master,slack_ps"
puts $report [join $rows "\n"]
close $report
puts "sram_paths: $cost"
