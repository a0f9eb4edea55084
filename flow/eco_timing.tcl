# One scene of the metal-only ECO stage, timed in a session of its own

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/session.tcl

set handle [open $::env(ECO_SESSION_REQUEST)]
set request [read $handle]
close $handle
open_session [dict get $request layout] [dict get $request corner] [dict get $request sdc] [dict get $request spef]

proc slack_text {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return untimed
  }
  return [format %.2f $value]
}

# Setup and hold slack of each {port NAME} or {pin NAME}
proc object_slacks {objects} {
  set found {}
  foreach object $objects {
    lassign $object kind name
    set timed [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
    lappend found [list [slack_text [get_property $timed slack_max]] [slack_text [get_property $timed slack_min]]]
  }
  return $found
}

proc write_paths {file arguments} {
  tee -variable paths -quiet [list report_checks {*}$arguments -fields {slew cap fanout} -digits 1]
  set handle [open $file w]
  puts $handle $paths
  close $handle
}

# Worst slacks of the scene
set result [dict create setup [slack_text [sta::worst_slack -max]] hold [slack_text [sta::worst_slack -min]]]

# SRAM pins
# A read path starts at a macro output, and an input path ends at a macro
# input other than its clock.
set sram_pins {read {} input {}}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name "[$inst getName]/[$mterm getName]"
    if {[$iterm isOutputSignal]} {
      dict lappend sram_pins read $name
    } elseif {[$mterm getName] ne $sram_clock_pin} {
      dict lappend sram_pins input $name
    }
  }
}
dict for {direction names} $sram_pins {
  set worst ""
  foreach name $names {
    set slack [get_property [get_pins $name] slack_max]
    if {[slack_text $slack] ne "untimed" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_pin $name
    }
  }
  if {$worst eq ""} {
    error "no timed SRAM $direction pin"
  }
  dict set result sram_$direction [slack_text $worst]
  dict set result sram_${direction}_pin $worst_pin
}
dict set result references [session_references]

# Worst paths of each figure
set folder [dict get $request paths]
if {$folder ne ""} {
  file mkdir $folder
  write_paths $folder/setup.rpt {-path_delay max -sort_by_slack -group_path_count 5}
  write_paths $folder/hold.rpt {-path_delay min -sort_by_slack -group_path_count 5}
  write_paths $folder/sram_read.rpt [list -path_delay max -through [get_pins [dict get $result sram_read_pin]]]
  write_paths $folder/sram_input.rpt [list -path_delay max -to [get_pins [dict get $result sram_input_pin]]]
}

dict set result slacks [object_slacks [dict get $request objects]]

# Wire capacitance of nets, fF
set caps {}
foreach name [dict get $request nets] {
  tee -variable text -quiet [list report_net -digits 2 $name]
  if {![regexp {Wire capacitance:\s*([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    error "no wire capacitance of $name"
  }
  lappend caps [expr {$high eq "" ? $low : $high}]
}
dict set result caps $caps

# The same slacks with a cell in another master of the same footprint, each
# swap alone and put back afterwards
set block [ord::get_db_block]
set swapped {}
foreach {key swap objects} [dict get $request swaps] {
  lassign $swap name master
  set inst [$block findInst $name]
  set old [$inst getMaster]
  $inst swapMaster [[ord::get_db] findMaster $master]
  lappend swapped [object_slacks $objects]
  $inst swapMaster $old
}
dict set result swapped $swapped

set handle [open $::env(ECO_SESSION_RESULT) w]
puts $handle $result
close $handle
