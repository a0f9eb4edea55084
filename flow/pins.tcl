# Pin placement

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

proc track_position {layer axis value} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  set index [expr {max(0, min($count - 1, $index))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# Spread the pins evenly along one edge, in list order: north to south on the
# side edges, west to east on the top and bottom.
proc spread_pins {edge layer names} {
  global die_width die_height pin_corner_margin pin_length
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / $dbu}]
  set inset [expr {$pin_length / 2}]
  set count [llength $names]
  set length [expr {$edge in {west east} ? $die_height : $die_width}]
  set step [expr {($length - 2 * $pin_corner_margin) / $count}]
  set index 0
  foreach name $names {
    set offset [expr {$pin_corner_margin + ($index + 0.5) * $step}]
    switch $edge {
      north {
        set location [list [track_position $layer x $offset] [expr {$die_height - $inset}]]
      }
      south {
        set location [list [track_position $layer x $offset] $inset]
      }
      west {
        set location [list $inset [track_position $layer y [expr {$die_height - $offset}]]]
      }
      east {
        set location [list [expr {$die_width - $inset}] [track_position $layer y [expr {$die_height - $offset}]]]
      }
    }
    set size [expr {$edge in {west east} ? [list $pin_length $width] : [list $width $pin_length]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

spread_pins north $pin_layer_vertical [ports_in_order {llr_in_data* llr_in_valid}]
spread_pins south $pin_layer_vertical [ports_in_order {llr_out_data* llr_out_valid}]

set engine_pins {}
foreach class {fft chest mimo ldpc} {
  lappend engine_pins {*}[ports_in_order [list eng_${class}_* cpl_${class}_*]]
}
spread_pins east $pin_layer_horizontal $engine_pins

# The core clock lands near the middle of the west edge.
spread_pins west $pin_layer_horizontal [ports_in_order {
  desc_* time_gray* core_clk core_rst_n cq_* cfg_* ring_clk ring_rst_n
  scan_en test_mode scan_in* scan_out*}]

set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [[ord::get_db_block] getBTerms]]} {
  error "$placed of [llength [[ord::get_db_block] getBTerms]] ports have a pin"
}
