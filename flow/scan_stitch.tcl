# Scan chain stitching by location

source [file join [file dirname [info script]] common.tcl]
# repairs may take every flavour (flow/config.tcl)
set with_rvt 0
open_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A serpentine through an even number of strips of the band, east along the
# first and west along the last, so that a chain starts and ends near the scan
# pins on the west edge.
proc band_order {flops} {
  global scan_band_strips
  set by_height [lsort -real -decreasing -index 2 [lmap flop $flops {list $flop {*}[centre $flop]}]]
  set order {}
  for {set strip 0} {$strip < $scan_band_strips} {incr strip} {
    set first [expr {$strip * [llength $by_height] / $scan_band_strips}]
    set last [expr {($strip + 1) * [llength $by_height] / $scan_band_strips - 1}]
    set direction [expr {$strip % 2 == 0 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -real $direction -index 1 [lrange $by_height $first $last]]
  }
  return [lmap entry $order {lindex $entry 0}]
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port directly.
proc safe_end {chain} {
  global first_stage_pattern
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $first_stage_pattern [[lindex $chain $index] getName]]} {
      set flop [lindex $chain $index]
      return [linsert [lreplace $chain $index $index] end $flop]
    }
  }
  error "chain holds only synchronizer first stages"
}

proc stitch {index chain} {
  global block scan_in_port scan_out_port
  set previous [port_net "$scan_in_port\[$index\]"]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    [$block findBTerm "$scan_in_port\[$index\]"] connect $previous
  }
  set position 0
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_$position"]
      [$flop findITerm QN] connect $previous
    }
    incr position
  }

  # The netlist ties each scan output low. Hang the port on the last flop's
  # output and drop the tie, with any buffer that placement put after it.
  set port [$block findBTerm "$scan_out_port\[$index\]"]
  set tied [$port getNet]
  $port connect $previous
  remove_unloaded $tied
}

proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set upstream NULL
  if {$driver ne "NULL"} {
    if {[is_repeater $driver]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set upstream [$iterm getNet]
        }
      }
    } elseif {![string match TIE* [[$driver getMaster] getName]]} {
      error "[$net getName] is driven by [$driver getName], not by a tie"
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  remove_unloaded $upstream
}

# Scan flops by clock domain, spares left off the chains
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [is_spare $inst]} {
    continue
  }
  switch [clock_source $inst] \
    $core_clock_port { lappend core_flops $inst } \
    $ring_clock_port { lappend ring_flops $inst } \
    default { error "[$inst getName] has no clock from $core_clock_port or $ring_clock_port" }
}

# Core chains
# Horizontal bands of equal count, north to south, one chain each.
set sorted [lsort -real -decreasing -index 2 [lmap flop $core_flops {list $flop {*}[centre $flop]}]]
set chain_flops {}
for {set index 0} {$index < $core_chain_count} {incr index} {
  set first [expr {$index * [llength $sorted] / $core_chain_count}]
  set last [expr {($index + 1) * [llength $sorted] / $core_chain_count - 1}]
  set chain [safe_end [band_order [lmap entry [lrange $sorted $first $last] {lindex $entry 0}]]]
  stitch $index $chain
  dict set chain_flops $index $chain
}

# Ring chain
set chain [safe_end [band_order $ring_flops]]
stitch $ring_chain $chain
dict set chain_flops $ring_chain $chain

# Scan enable tree
# A band buffer for each chain and a leaf buffer for each run of flops along
# it, so that the enable reaches the flops by short wires in every mode.
proc add_buffer {master name input_net x y} {
  global block dbu
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $output_net
}

proc middle {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set enable [port_net $scan_enable_port]
dict for {index chain} $chain_flops {
  set band [add_buffer $scan_enable_band_buffer scan_enable_band$index $enable {*}[middle $chain]]
  for {set first 0} {$first < [llength $chain]} {incr first $scan_enable_leaf_fanout} {
    set run [lrange $chain $first [expr {$first + $scan_enable_leaf_fanout - 1}]]
    set leaf [add_buffer $scan_enable_leaf_buffer scan_enable_leaf${index}_$first $band {*}[middle $run]]
    foreach flop $run {
      [$flop findITerm SE] connect $leaf
    }
  }
}
detailed_placement
check_placement
require_supplies

set report [open [stage_dir scan]/chains.txt w]
dict for {index chain} $chain_flops {
  puts $report "chain $index [llength $chain]"
}
close $report

save_stage scan
report_stage scan
