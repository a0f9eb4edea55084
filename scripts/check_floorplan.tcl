# Holds a placed layout and the layout settings to the floorplan and scan targets

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl

# Targets
set frozen_die {156.546 313.2}
set target_aspect 2.0
set start_window {0.45 0.60}
set placed_utilization_max 0.65
set channel_min 10.0
set edge_channel_min 14.0
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set chain_count 16
set ring_chain_index 15
set east_classes {fft chest mimo ldpc}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

read_physical_libraries
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# Settings
lassign $frozen_die frozen_width frozen_height
lassign $start_window start_low start_high
if {$die_width != $frozen_width || $die_height != $frozen_height} {
  fail "die is set to $die_width x $die_height um, not the frozen $frozen_width x $frozen_height um"
}
if {$start_utilization_min < $start_low || $start_utilization_max > $start_high} {
  fail "starting utilization window is set to $start_utilization_min to $start_utilization_max, wider than $start_window"
}
if {$macro_channel_min < $channel_min} {
  fail "macro channels are set to $macro_channel_min um, under $channel_min um"
}
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] bottom top
  if {$bottom ni $routing_layers || $top ni $routing_layers} {
    fail "routing layers $range leave M1 to M7"
  }
}

# Outline
set die [$block getDieArea]
set die_x [microns [$die dx]]
set die_y [microns [$die dy]]
puts [format "die %.3f x %.3f um, %.1f um2" $die_x $die_y [expr {$die_x * $die_y}]]
if {abs($die_x - $frozen_width) > 1.0 / $dbu || abs($die_y - $frozen_height) > 1.0 / $dbu} {
  fail [format "die is %.3f x %.3f um, not the frozen %.3f x %.3f um" $die_x $die_y $frozen_width $frozen_height]
}
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - $target_aspect) > 0.02 * $target_aspect} {
  fail [format "core is %.1f x %.1f um, aspect %.3f" $core_width $core_height $aspect]
}

# Starting utilization
# The synthesized netlist with its macros, before scan flops, taps and
# repair buffers, as the floorplan measures it. Instance lines are read from
# the flat netlist, since this session holds the placed design.
if {![info exists ::env(NETLIST)] || ![file readable $::env(NETLIST)]} {
  fail "no netlist to measure the starting utilization from"
} else {
  set netlist_area 0.0
  set netlist_cells 0
  set unknown {}
  set netlist [open $::env(NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> master_name]} {
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      lappend unknown $master_name
      continue
    }
    set netlist_area [expr {$netlist_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr netlist_cells
  }
  close $netlist
  set start_utilization [expr {$netlist_area / ($core_width * $core_height)}]
  puts [format "netlist %d instances, %.1f um2, starting utilization %.1f %%" \
    $netlist_cells $netlist_area [expr {100 * $start_utilization}]]
  if {[llength $unknown] > 0} {
    fail "netlist instances of unknown cells, such as [lrange [lsort -unique $unknown] 0 4]"
  }
  if {$start_utilization < $start_low || $start_utilization > $start_high} {
    fail [format "starting utilization %.1f %% is outside %.0f to %.0f %%" [expr {100 * $start_utilization}] \
      [expr {100 * $start_low}] [expr {100 * $start_high}]]
  }
}

# Placed utilization
set used 0.0
set macros {}
set cells {}
set counts [dict create logic 0 spare 0 physical 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {[is_spare $inst]} {
      dict incr counts spare
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match TIE* [$master getName]]} {
      dict incr counts physical
    } else {
      dict incr counts logic
    }
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
}
set utilization [expr {$used / ($core_width * $core_height)}]
puts [format "placed: %d logic cells, %d spare cells, %d physical-only cells, %d macros" \
  [dict get $counts logic] [dict get $counts spare] [dict get $counts physical] [llength $macros]]
puts [format "placed utilization %.1f %%" [expr {100 * $utilization}]]
if {$utilization > $placed_utilization_max} {
  fail [format "placed utilization %.1f %% is over %.0f %%" [expr {100 * $utilization}] \
    [expr {100 * $placed_utilization_max}]]
}

# Macros
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Side of the macro outline that holds its signal pins
proc pin_side {inst} {
  return [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
}

if {[llength $macros] != 20} {
  fail "[llength $macros] macros, not 20"
}
foreach inst $macros {
  set name [$inst getName]
  lassign [box_of $inst] x1 y1 x2 y2
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is placed [$inst getOrient], not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  set column [expr {($x1 - $core_x) / $site_width}]
  set row [expr {($y1 - $core_y) / $row_height}]
  if {abs($column - round($column)) > 1e-6 || abs($row - round($row)) > 1e-6} {
    fail "$name at ($x1, $y1) is off the placement grid"
  }
  if {$x1 < $core_x || $y1 < $core_y || $x2 > $core_x + $core_width || $y2 > $core_y + $core_height} {
    fail "$name lies outside the core"
  }

  # Distance to each core edge: flush, so that the halo leaves no row between,
  # or a channel wide enough for tapped rows
  foreach {edge gap} [list west [expr {$x1 - $core_x}] east [expr {$core_x + $core_width - $x2}] \
      south [expr {$y1 - $core_y}] north [expr {$core_y + $core_height - $y2}]] {
    set flush [expr {$gap < $macro_halo + $row_height}]
    if {!$flush && $gap < $edge_channel_min} {
      fail [format "%s leaves %.2f um to the %s edge" $name $gap $edge]
    }
    if {$flush && $edge eq [pin_side $inst]} {
      fail "$name has its pins against the $edge edge"
    }
  }
}

# Pairs of macros: abutted with pinless sides together, or a channel apart
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    lassign [box_of $first] ax1 ay1 ax2 ay2
    lassign [box_of $second] bx1 by1 bx2 by2
    set x_gap [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set y_gap [expr {max($by1 - $ay2, $ay1 - $by2)}]
    if {$x_gap < 0 && $y_gap < 0} {
      fail "[$first getName] overlaps [$second getName]"
      continue
    }
    if {$y_gap < 0 && $x_gap < $channel_min} {
      set left [expr {$ax1 < $bx1 ? $first : $second}]
      set right [expr {$ax1 < $bx1 ? $second : $first}]
      if {$x_gap > $macro_grid_y || [pin_side $left] eq "east" || [pin_side $right] eq "west"} {
        fail [format "%s and %s are %.2f um apart with pins between them" \
          [$left getName] [$right getName] $x_gap]
      }
    }
    if {$x_gap < 0 && $y_gap >= $macro_grid_y && $y_gap < $channel_min} {
      fail [format "%s and %s leave a %.2f um channel" [$first getName] [$second getName] $y_gap]
    }
  }
}

# Keep-out around every macro
set keep_outs [lmap macro $macros {list [$macro getName] {*}[box_of $macro]}]
foreach inst $cells {
  lassign [box_of $inst] x1 y1 x2 y2
  foreach keep_out $keep_outs {
    lassign $keep_out macro mx1 my1 mx2 my2
    if {$x2 > $mx1 - $macro_halo + 1e-3 && $x1 < $mx2 + $macro_halo - 1e-3
        && $y2 > $my1 - $macro_halo + 1e-3 && $y1 < $my2 + $macro_halo - 1e-3} {
      fail "[$inst getName] is inside the keep-out of $macro"
    }
  }
}

# Macro regions
proc centre_of {inst} {
  lassign [box_of $inst] x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}
set ring_macros {}
set centre_macros {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend ring_macros [$inst getName]
  } else {
    lappend centre_macros $inst
  }
}
set ring_macros [lsort -dictionary $ring_macros]
set band_bottom 0.0
set band_top $core_height
foreach name $ring_macros {
  lassign [box_of [$block findInst $name]] x1 y1 x2 y2
  if {[lsearch -exact $ring_macros $name] < 4} {
    set band_top [expr {min($band_top, $y1)}]
    if {$y2 < $core_y + $core_height - $macro_halo - $row_height} {
      fail "ring macro $name is not in the north band"
    }
  } elseif {$y1 > $core_y + $macro_halo + $row_height} {
    fail "ring macro $name is not in the south band"
  } else {
    set band_bottom [expr {max($band_bottom, $y2)}]
  }
}
foreach inst $centre_macros {
  set name [$inst getName]
  lassign [box_of $inst] x1 y1 x2 y2
  lassign [centre_of $inst] x y
  set share [expr {($x - $core_x) / $core_width}]
  if {$y1 < $band_bottom || $y2 > $band_top} {
    fail "$name is outside the centre band"
  }
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_128x64"} {
    set wanted [list 0.55 1.0 "centre east"]
  } elseif {[string match $cq_macro_pattern $name]} {
    set wanted [list 0.0 0.35 "centre west"]
  } else {
    set wanted [list 0.2 0.6 "centre"]
  }
  lassign $wanted low high region
  if {$share < $low || $share > $high} {
    fail [format "%s lies at %.0f %% of the width, not in the %s" $name [expr {100 * $share}] $region]
  }
}

# Pins
proc pin_edge {bterm} {
  global core_x core_y core_width core_height
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x1 [microns [$box xMin]]
      set y1 [microns [$box yMin]]
      set x2 [microns [$box xMax]]
      set y2 [microns [$box yMax]]
      set edge inside
      if {$x1 <= $core_x} { set edge west }
      if {$x2 >= $core_x + $core_width} { set edge east }
      if {$y1 <= $core_y} { set edge south }
      if {$y2 >= $core_y + $core_height} { set edge north }
      return [list $edge $layer [expr {($y1 + $y2) / 2}]]
    }
  }
  return [list none none 0]
}

set class_spans {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_edge $bterm] edge layer y
  if {$layer ni $routing_layers} {
    fail "pin $name is on $layer"
  }
  switch -glob $name {
    llr_in_* { set wanted north }
    llr_out_* { set wanted south }
    eng_* - cpl_* { set wanted east }
    default { set wanted west }
  }
  if {$edge ne $wanted} {
    fail "pin $name is on the $edge edge, not $wanted"
  }
  if {[regexp {^(eng|cpl)_([a-z]+)_} $name -> - class]} {
    if {![dict exists $class_spans $class]} {
      dict set class_spans $class [list $y $y]
    }
    lassign [dict get $class_spans $class] low high
    dict set class_spans $class [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
  }
}
for {set index 1} {$index < [llength $east_classes]} {incr index} {
  set upper [lindex $east_classes [expr {$index - 1}]]
  set lower [lindex $east_classes $index]
  if {![dict exists $class_spans $upper] || ![dict exists $class_spans $lower]} {
    fail "east pins of $upper or $lower are missing"
  } elseif {[lindex [dict get $class_spans $lower] 1] >= [lindex [dict get $class_spans $upper] 0]} {
    fail "east pins of $lower reach above those of $upper"
  }
}

# Supply wires stay within the routing layers
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getName] ni $routing_layers} {
        fail "$net has a wire on [$layer getName]"
      }
    }
  }
}

# Scan chains
# Each scan input leads through one flop after another to the scan output of
# the same number. Buffers and inverters may sit between the flops.
proc scan_inputs_after {net} {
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
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        lappend pending [output_net [$iterm getInst]]
      }
    }
  }
  return 0
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
  if {[is_spare $inst]} {
    continue
  } elseif {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  } elseif {[is_register $inst]} {
    lappend plain_flops $inst
  }
}
set kept [reset_synchronizer_registers]
foreach inst $plain_flops {
  if {$inst ni $kept} {
    fail "register [$inst getName] is not a scan flop"
  }
}

set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "scan chains are not stitched yet"
} else {
  set on_chain 0
  set core_lengths {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set clock [expr {$index == $ring_chain_index ? $ring_clock_port : $core_clock_port}]
    set net [port_net "$scan_in_port\[$index\]"]
    set length 0
    set last ""
    while 1 {
      set next [scan_inputs_after $net]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        fail "chain $index forks after [llength $next] flops at $length"
        break
      }
      set last [lindex $next 0]
      if {[clock_source $last] ne $clock} {
        fail "chain $index holds [$last getName], which is not clocked by $clock"
      }
      incr length
      if {$length > [llength $scan_flops]} {
        fail "chain $index loops"
        break
      }
      set net [[$last findITerm QN] getNet]
    }
    if {![reaches_port $net "$scan_out_port\[$index\]"]} {
      fail "chain $index does not end at $scan_out_port\[$index\]"
    }
    if {$last ne "" && [string match $first_stage_pattern [$last getName]]} {
      fail "chain $index ends on synchronizer stage [$last getName]"
    }
    puts "chain $index: $length flops"
    incr on_chain $length
    if {$index != $ring_chain_index} {
      lappend core_lengths $length
    }
  }
  if {$on_chain != [llength $scan_flops]} {
    fail "$on_chain of [llength $scan_flops] scan flops are on the chains"
  }
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  if {$longest - $shortest > 1} {
    fail "core chains run from $shortest to $longest flops"
  }
}

# Scan enable reaches every scan flop through buffers and inverters alone
set reached 0
set pending [list [port_net $scan_enable_port]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
      incr reached
    } elseif {[is_repeater $inst]} {
      lappend pending [output_net $inst]
    }
  }
}
if {$reached != [llength $scan_flops]} {
  fail "$scan_enable_port reaches $reached of [llength $scan_flops] scan enables through buffers"
}

# Threshold flavours that the settings name
source [file join [file dirname [info script]] check_flavours.tcl]

if {[llength $failures] > 0} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: passed"
