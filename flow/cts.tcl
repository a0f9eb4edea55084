# Clock trees

source [file join [file dirname [info script]] common.tcl]
# repairs may take every flavour (flow/config.tcl)
set with_rvt 0
source $flow_dir/hooks.tcl
source $flow_dir/modes.tcl
open_stage detail
tool_hook port_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The trunks are routed on M5, which has a third of the resistance that the
# platform assumes for clock wires.
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# SRAM clock pins
# Left on the net, the tree builder gives the 20 macros a tree of their own and
# clocks them far from their flops. They are taken off here and put back on
# register leaves nearby once the tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $sram_clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $core_clock_port} {
      error "[$inst getName]/$sram_clock_pin is not on $core_clock_port"
    }
    $iterm disconnect
    lappend sram_clocks $iterm
  }
}

# Regions lifted for the tree
# With the scoreboard's region in place, the tree builder legalized the trunk
# buffer meant for the core's centre, and the leaf buffers of the scoreboard, to
# the region's edges, 20 to 40 um from their aim. Without regions it places every
# buffer where it balances the tree, and each buffer inside a region then joins
# it.
set regions {}
foreach region [$block getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend regions [list [$region getName] [$region getRegionType] $boxes [$region getRegionInsts]]
  odb::dbRegion_destroy $region
}

# Trees
set cts_options {}
tool_hook cts_options
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_options

foreach entry $regions {
  lassign $entry name type boxes members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  foreach inst $members {
    $region addInst $inst
  }
}
join_regions
detailed_placement
check_placement

# Leaf nets of the core tree that reach the port through buffers alone, so
# never behind a clock gate
proc ungated_leaves {} {
  global block core_clock_port
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[is_register [$iterm getInst]]} {
        incr registers
      }
    }
    if {$driver eq "NULL" || $registers == 0 || ![is_repeater $driver]} {
      continue
    }
    set source $driver
    while {[is_repeater $source]} {
      set input [[$source findITerm A] getNet]
      if {[llength [$input getBTerms]] > 0} {
        if {[[lindex [$input getBTerms] 0] getName] eq $core_clock_port} {
          lappend leaves $net
        }
        break
      }
      set source NULL
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq "NULL"} {
        break
      }
    }
  }
  return $leaves
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SRAM clock pins back on the tree
# Each macro gets its own buffer beside its clock pin, fed by the input net of
# one of the nearest ungated leaf buffers, so its 25 fF pin stays off the
# register leaves. Of those feeds we keep the one that brings the pin nearest
# its aim, a little ahead of the mean register arrival at the slow corner. The
# macros' read paths have the slack for it, and their inputs need fewer hold
# buffers.
set leaves [ungated_leaves]
if {[llength $leaves] == 0} {
  error "no ungated leaf net on $core_clock_port"
}
estimate_parasitics -placement
set register_arrivals {}
foreach net $leaves {
  foreach iterm [$net getITerms] {
    if {[is_register [$iterm getInst]]} {
      lappend register_arrivals [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
    }
  }
}
set sram_aim [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals] - $sram_early_aim}]
puts [format "SRAM clock pins aimed at %.1f ps" $sram_aim]

foreach iterm $sram_clocks {
  lassign [pin_location $iterm] x y
  set ranked {}
  foreach net $leaves {
    lassign [pin_location [driver_of $net]] leaf_x leaf_y
    lappend ranked [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net]
  }
  set feeds {}
  foreach entry [lsort -real -index 0 $ranked] {
    set feed [[[[driver_of [lindex $entry 1]] getInst] findITerm A] getNet]
    if {$feed ni $feeds} {
      lappend feeds $feed
    }
    if {[llength $feeds] == $sram_feed_choices} {
      break
    }
  }

  set inst [$iterm getInst]
  set side [expr {$x < [[$inst getBBox] xCenter] ? -1 : 1}]
  set buffer_x [expr {($x + $side * $sram_buffer_offset * $dbu) / double($dbu)}]
  set clock_pin [get_pins [$inst getName]/$sram_clock_pin]
  $iterm connect [lindex $feeds 0]
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $clock_pin \
    -location [list $buffer_x [expr {$y / double($dbu)}]] -buffer_name sram_clkbuf -net_name sram_clknet]
  set buffer_input [[ord::get_db_block] findInst [get_full_name $buffer]]
  set buffer_input [$buffer_input findITerm A]

  set best {}
  foreach feed $feeds {
    $buffer_input disconnect
    $buffer_input connect $feed
    estimate_parasitics -placement
    set miss [expr {[get_property $clock_pin arrival_max_rise] - $sram_aim}]
    if {$best eq "" || abs($miss) < abs([lindex $best 0])} {
      set best [list $miss $feed]
    }
  }
  $buffer_input disconnect
  $buffer_input connect [lindex $best 1]
  puts [format "%s/%s fed from %s, %+.1f ps from its aim" [$inst getName] $sram_clock_pin \
    [[lindex $best 1] getName] [lindex $best 0]]
}
join_regions
detailed_placement
check_placement

# Tree evened out with the SRAM buffers in place
tool_hook cts_repair
join_regions
detailed_placement
check_placement

# Timing against the built tree, in both modes
read_modes
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup, then hold
raise_rvt $register_raise_margin 1
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_hold $hold_margin
join_regions
detailed_placement
check_placement
require_supplies

estimate_parasitics -placement
save_stage cts
summarize_stage cts
