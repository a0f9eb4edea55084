# Global placement

source [file join [file dirname [info script]] common.tcl]
# repairs may take every flavour (flow/config.tcl)
set with_rvt 0
open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Parts of a horizontal strip that no macro or other region covers
proc free_boxes {low high obstacles} {
  global block dbu macro_halo core_x core_width
  set covered $obstacles
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend covered [list \
        [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    }
  }
  set spans {}
  foreach box $covered {
    lassign $box x1 y1 x2 y2
    if {$y2 > $low && $y1 < $high} {
      lappend spans [list $x1 $x2]
    }
  }
  set boxes {}
  set x $core_x
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x1 x2
    if {$x1 - $x > 2 * $macro_halo} {
      lappend boxes [list $x $low $x1 $high]
    }
    set x [expr {max($x, $x2)}]
  }
  if {$core_x + $core_width - $x > 2 * $macro_halo} {
    lappend boxes [list $x $low [expr {$core_x + $core_width}] $high]
  }
  return $boxes
}

proc make_region {name boxes insts} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  foreach inst $insts {
    $region addInst $inst
  }
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [cell_area $inst]}]
  }
  puts [format "region %s: %d cells, %.0f um2, in %d boxes" $name [llength $insts] $area [llength $boxes]]
}

# Logic that feeds only the given cells, added to them
proc exclusive_fanin {cells} {
  set members [dict create]
  foreach inst $cells {
    dict set members $inst 1
  }
  set pending $cells
  while {[llength $pending] > 0} {
    set inst [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "NULL" || [dict exists $members $driver] || [is_register $driver]
          || [[$driver getMaster] isBlock] || [llength [$net getBTerms]] > 0} {
        continue
      }
      set exclusive 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
          set exclusive 0
          break
        }
      }
      if {$exclusive} {
        dict set members $driver 1
        lappend pending $driver
      }
    }
  }
  return [dict keys $members]
}

# Scoreboard
# One compact block in the channel between the successor lists and the low
# contexts, so that the release decode lines stay short. Synthesis keeps the
# unit's name on its registers alone, so the logic that feeds only them joins
# the region too.
set scoreboard_registers {}
foreach inst [$block getInsts] {
  if {[string match $scoreboard_pattern [$inst getName]]} {
    lappend scoreboard_registers $inst
  }
}
if {[llength $scoreboard_registers] == 0} {
  error "no cell matches $scoreboard_pattern"
}
set scoreboard_cells [exclusive_fanin $scoreboard_registers]
set scoreboard_area 0.0
foreach inst $scoreboard_cells {
  set scoreboard_area [expr {$scoreboard_area + [cell_area $inst]}]
}
set channel_left $core_x
set channel_right [expr {$core_x + $core_width}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram_256x64" && ![string match $cq_macro_pattern $name]} {
    set channel_left [expr {max($channel_left, [$box xMax] / double($dbu) + $macro_halo)}]
  } elseif {$master eq "fakeram7_128x64" && [string match $low_context_pattern $name]} {
    set channel_right [expr {min($channel_right, [$box xMin] / double($dbu) - $macro_halo)}]
  }
}
set scoreboard_height [expr {$scoreboard_area / $scoreboard_density / ($channel_right - $channel_left)}]
set scoreboard_box [list $channel_left [expr {$core_y + ($core_height - $scoreboard_height) / 2}] \
  $channel_right [expr {$core_y + ($core_height + $scoreboard_height) / 2}]]
make_region scoreboard [list $scoreboard_box] $scoreboard_cells

# LLR stations
set station [registers_fed_by [port_net llr_in_valid]]
foreach bit [get_ports llr_in_data*] {
  lappend station {*}[registers_fed_by [port_net [get_full_name $bit]]]
}
for {set number 1} {$number <= 3} {incr number} {
  if {$number > 1} {
    set station [registers_behind $station]
  }
  if {[llength $station] != 257} {
    error "LLR station $number has [llength $station] registers"
  }
  lassign [llr_station_band $number] low high
  make_region llr_station$number [free_boxes $low $high [list $scoreboard_box]] $station
}

global_placement -timing_driven -routability_driven -density $place_density
detailed_placement
check_placement
require_supplies

save_stage place
report_stage place
