# Clock path of every sink at SS: the buffers from the sink back to the port,
# with their places, arrivals and the wire length of the net that each drives

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl

set corner ss
source [file join [file dirname [info script]] one_corner.tcl]
read_spef $::env(PARASITICS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [format "%.2f\t%.2f" [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

# One line a sink: name, cell, x, y, early, late, then one field a stage
# towards the port (buffer|cell|x|y|input arrival|output arrival|wire um|pins)
set out [open $::env(REPORT) w]
puts $out "# sink\tcell\tx_um\ty_um\tearly_ps\tlate_ps\tstages"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin_name $sram_clock_pin
  } elseif {[is_register $inst]} {
    set pin_name CLK
  } else {
    continue
  }
  set net [[$inst findITerm $pin_name] getNet]
  set pin [get_pins [$inst getName]/$pin_name]
  set late [get_property $pin arrival_max_rise]
  if {$net eq "NULL" || $late eq "" || $late eq "INF"} {
    continue
  }
  set early [get_property $pin arrival_min_rise]

  set stages {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "[$net getName] has no driver"
    }
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    set input [$buffer findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      error "[$buffer getName] ($master) is neither a buffer nor a clock gate"
    }
    set input_arrival [get_property [get_pins [$buffer getName]/[[$input getMTerm] getName]] arrival_max_rise]
    set output_arrival [get_property [get_pins [$buffer getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    lappend stages [join [list [$buffer getName] $master {*}[split [centre $buffer] \t] \
      [format %.1f $input_arrival] [format %.1f $output_arrival] [format %.1f [wire_um $net]] \
      [llength [$net getITerms]]] |]
    set net [$input getNet]
  }
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] [centre $inst] \
    [format %.1f $early] [format %.1f $late] [join $stages " "]] \t]
}
close $out
