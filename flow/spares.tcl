# Spare cell clusters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set row_step [[$first_row getSite] getHeight]
set site_step [[$first_row getSite] getWidth]

# Row spans and the spans that taps and end caps already take, by row
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_spans]]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Cells of one cluster in placement order, with the ties in the middle
set members {}
set input_count 0
foreach {function master_name count} $spare_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no spare cell master $master_name"
  }
  for {set index 1} {$index <= $count} {incr index} {
    lappend members [list ${function}_$index $master]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr input_count
      }
    }
  }
}
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set tie_count [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set ties {}
for {set index 0} {$index < $tie_count} {incr index} {
  lappend ties [list tie$index $tie_master]
}
set middle [expr {[llength $members] / 2}]
set members [concat [lrange $members 0 [expr {$middle - 1}]] $ties [lrange $members $middle end]]

# Rows of the cluster, split by running width so that they come out alike
set total_width 0
foreach member $members {
  incr total_width [[lindex $member 1] getWidth]
}
set row_members [lrepeat $spare_cluster_rows {}]
set running 0
foreach member $members {
  set width [[lindex $member 1] getWidth]
  set row [expr {min($spare_cluster_rows - 1, int($spare_cluster_rows * ($running + $width / 2.0) / $total_width))}]
  lset row_members $row [concat [lindex $row_members $row] [list $member]]
  incr running $width
}
set cluster_width 0
foreach members_of_row $row_members {
  set width 0
  foreach member $members_of_row {
    incr width [[lindex $member 1] getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {$spare_cluster_rows * $row_step}]
# A row of the cluster may step over a tap or an end cap.
set span_limit [expr {$cluster_width + round(1.0 * $dbu)}]

# Places of the cells of one row from x onward, or nothing if they do not fit
proc pack_row {y x widths limit} {
  global row_spans taken
  if {![dict exists $row_spans $y]} {
    return {}
  }
  set blocked [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set places {}
  foreach width $widths {
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $blocked {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x $high
          set moved 1
        }
      }
    }
    set inside 0
    foreach span [dict get $row_spans $y] {
      lassign $span low high
      if {$x >= $low && $x + $width <= $high} {
        set inside 1
      }
    }
    if {!$inside || $x + $width > $limit} {
      return {}
    }
    lappend places $x
    set x [expr {$x + $width}]
  }
  return $places
}

# Bands that the cluster must stay out of: the LLR stations
set bands {}
for {set number 1} {$number <= 3} {incr number} {
  lappend bands [lmap value [llr_station_band $number] {expr {round($value * $dbu)}}]
}

proc cluster_places {bottom x} {
  global row_step row_members bands cluster_height span_limit
  set top [expr {$bottom + $cluster_height}]
  foreach band $bands {
    lassign $band low high
    if {$bottom < $high && $top > $low} {
      return {}
    }
  }
  set places {}
  for {set row 0} {$row < [llength $row_members]} {incr row} {
    set widths [lmap member [lindex $row_members $row] {[lindex $member 1] getWidth}]
    set y [expr {$bottom + $row * $row_step}]
    set row_places [pack_row $y $x $widths [expr {$x + $span_limit}]]
    if {[llength $row_places] == 0} {
      return {}
    }
    lappend places $y $row_places
  }
  return $places
}

# Nearest free place to the aim, searched in growing windows
proc find_cluster_place {aim_x aim_y} {
  global dbu row_ys site_step cluster_width cluster_height
  set core_x [[[ord::get_db_block] getCoreArea] xMin]
  set x_step [expr {10 * $site_step}]
  foreach window {3 8 20 40 80} {
    set reach [expr {round($window * $dbu)}]
    set candidates {}
    foreach bottom $row_ys {
      set dy [expr {$bottom + $cluster_height / 2.0 - $aim_y}]
      if {abs($dy) > $reach} {
        continue
      }
      set first [expr {$core_x + (($aim_x - $cluster_width / 2 - $reach - $core_x) / $x_step) * $x_step}]
      for {set x [expr {max($core_x, $first)}]} {$x <= $aim_x + $reach} {incr x $x_step} {
        set dx [expr {$x + $cluster_width / 2.0 - $aim_x}]
        lappend candidates [list [expr {hypot($dx, $dy)}] $bottom $x]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance bottom x
      set places [cluster_places $bottom $x]
      if {[llength $places] > 0} {
        return $places
      }
    }
  }
  return {}
}

# Clusters on the grid
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
set centres {}
set cluster 0
set dont_touch {}
for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set aim_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set aim_y [expr {round([$core yMin] + ($grid_row + 0.5) * $pitch_y)}]
    set places [find_cluster_place $aim_x $aim_y]
    if {[llength $places] == 0} {
      error [format "no room for spare cluster %d near (%.1f, %.1f) um" $cluster \
        [expr {$aim_x / double($dbu)}] [expr {$aim_y / double($dbu)}]]
    }
    set prefix [format "%sc%02d" $spare_prefix $cluster]

    # Cells, fixed in their rows
    set x_low Inf
    set x_high -Inf
    set cells {}
    set row 0
    foreach {y row_places} $places {
      set orient [lindex [dict get $row_spans $y] 0 2]
      foreach member [lindex $row_members $row] x $row_places {
        lassign $member suffix master
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
        set x_low [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x + [$master getWidth])}]
        lappend cells $inst
      }
      incr row
    }
    set bottom [lindex $places 0]
    set centre_x [expr {($x_low + $x_high) / 2.0 / $dbu}]
    set centre_y [expr {($bottom + $cluster_height / 2.0) / $dbu}]
    lappend centres [list $centre_x $centre_y]
    puts [format "%s: %d cells at (%.2f, %.2f) um, %.1f um from the grid point" $prefix [llength $cells] \
      $centre_x $centre_y [expr {hypot($centre_x - $aim_x / double($dbu), $centre_y - $aim_y / double($dbu))}]]

    # Every input on a tie net, a tie's worth of inputs to each
    set tie_nets {}
    foreach inst $cells {
      if {[[$inst getMaster] getName] eq $spare_tie_cell} {
        set net [odb::dbNet_create $block "[$inst getName]_low"]
        [$inst findITerm L] connect $net
        lappend tie_nets $net
        lappend dont_touch [$net getName]
      }
    }
    set pin_index 0
    foreach inst $cells {
      lappend dont_touch [$inst getName]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect [lindex $tie_nets [expr {$pin_index / $spare_tie_fanout}]]
          incr pin_index
        }
      }
    }
    incr cluster
  }
}
set_dont_touch $dont_touch
foreach name $dont_touch {
  set object [$block findInst $name]
  if {$object eq "NULL"} {
    set object [$block findNet $name]
  }
  if {![$object isDoNotTouch]} {
    error "$name is not marked dont_touch"
  }
}

# Reach
# The distance to the nearest centre grows by at most the step between two
# samples along a row, so the step is added to the largest one sampled.
set sample_step 1.0
set farthest 0.0
set farthest_at {}
foreach y $row_ys {
  set row_y [expr {($y + $row_step / 2.0) / $dbu}]
  set offsets {}
  foreach centre $centres {
    lassign $centre centre_x centre_y
    lappend offsets $centre_x [expr {($row_y - $centre_y) ** 2}]
  }
  foreach span [dict get $row_spans $y] {
    lassign $span low high
    set low [expr {$low / double($dbu)}]
    set high [expr {$high / double($dbu)}]
    for {set x $low} {$x < $high + $sample_step} {set x [expr {$x + $sample_step}]} {
      set x [expr {min($x, $high)}]
      set nearest Inf
      foreach {centre_x offset} $offsets {
        set nearest [expr {min($nearest, ($x - $centre_x) ** 2 + $offset)}]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_at [list $x $row_y]
      }
      if {$x >= $high} {
        break
      }
    }
  }
}
set farthest [expr {sqrt($farthest)}]
puts [format "spare clusters: %d, each of %d cells with %d ties; farthest row site %.1f um from a centre, at (%.1f, %.1f) um" \
  $cluster [llength $members] $tie_count $farthest {*}$farthest_at]
if {$farthest + $sample_step > $spare_reach} {
  error [format "a row site lies %.1f um from the nearest spare cluster, over %.1f um" \
    [expr {$farthest + $sample_step}] $spare_reach]
}
