# Macro placement

proc macros_of {master {pattern *} {exclude ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]
        && ($exclude eq "" || ![string match $exclude $name])} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

proc require_count {names count role} {
  if {[llength $names] != $count} {
    error "expected $count $role macros, found [llength $names]: $names"
  }
}

set rings [macros_of fakeram_256x128]
set queues [macros_of fakeram_256x64 $cq_macro_pattern]
set lists [macros_of fakeram_256x64 * $cq_macro_pattern]
set low_contexts [macros_of fakeram7_128x64 $low_context_pattern]
set high_contexts [macros_of fakeram7_128x64 $high_context_pattern]
require_count $rings 8 ring
require_count $queues 2 "completion queue"
require_count $lists 2 "successor list"
require_count $low_contexts 4 "low context"
require_count $high_contexts 4 "high context"

# Ring bands
# Each band holds two back-to-back pairs. The left macro of a pair keeps its
# pins on the west side (R0), the right one is mirrored (MY), so both face a
# logic channel. Side channels get a quarter of the free width each.
lassign [macro_size [lindex $rings 0]] ring_width ring_height
set pair_step [snap_up [expr {$ring_width + $macro_gap}] $site_width]
set pair_width [expr {$pair_step + $ring_width}]
set band_free [expr {$core_width - 2 * $pair_width}]
set pair_x [list \
  [snap_down [expr {$band_free / 4}] $site_width] \
  [snap_down [expr {$band_free / 4 + $pair_width + $band_free / 2}] $site_width]]
if {$band_free / 4 < $edge_row_min} {
  error "ring band side channel [expr {$band_free / 4}] um is under $edge_row_min um"
}

# The edge macros sit on the macro grid as near the core edge as it allows.
# What is left between them and the edge lies within their halo, so it holds
# no row.
set north_y [snap_down [expr {$core_y + $core_height - $ring_height}] $macro_grid_y]
set south_y [snap_up $core_y $macro_grid_y]
for {set index 0} {$index < 8} {incr index} {
  set name [lindex $rings $index]
  set y [expr {$index < 4 ? $north_y : $south_y}]
  set x [lindex $pair_x [expr {($index / 2) % 2}]]
  if {$index % 2 == 0} {
    put_macro $name $x $y R0
  } else {
    put_macro $name [expr {$x + $pair_step}] $y MY
  }
}

# Completion queue and successor lists, centre west
# Two stacked columns back to back. The queue faces west, where its output
# and ports are, and the lists face east toward the scoreboard and release
# logic in the centre.
lassign [macro_size [lindex $queues 0]] list_width list_height
set stack_step [snap_up [expr {$list_height + $macro_gap}] $macro_grid_y]
set stack_y [snap_down [expr {$core_y + ($core_height - $stack_step - $list_height) / 2}] $macro_grid_y]
set queue_x [snap_up $west_channel $site_width]
set list_x [expr {$queue_x + [snap_up [expr {$list_width + $macro_gap}] $site_width]}]
foreach name $queues {
  put_macro $name $queue_x [expr {$stack_y + [lsearch -exact $queues $name] * $stack_step}] R0
}
foreach name $lists {
  put_macro $name $list_x [expr {$stack_y + [lsearch -exact $lists $name] * $stack_step}] MY
}

# Contexts, centre east and east edge
# Two back-to-back columns, FFT at the top. The high halves face the engine
# ports on the east edge, the low halves face the ready windows.
lassign [macro_size [lindex $high_contexts 0]] context_width context_height
set high_x [snap_down [expr {$core_width - $east_channel - $context_width}] $site_width]
set low_x [snap_down [expr {$high_x - $context_width - $macro_gap}] $site_width]
set context_step [snap_up [expr {$context_height + $macro_gap}] $macro_grid_y]
set column_y [snap_down [expr {$core_y + ($core_height - 3 * $context_step - $context_height) / 2}] $macro_grid_y]
for {set class 0} {$class < 4} {incr class} {
  set y [expr {$column_y + (3 - $class) * $context_step}]
  put_macro [lindex $low_contexts $class] $low_x $y R0
  put_macro [lindex $high_contexts $class] $high_x $y MY
}

# Channels
foreach {role left right} [list \
    "list to context" [expr {$list_x + $list_width}] $low_x \
    "east" [expr {$high_x + $context_width}] $core_width] {
  if {$right - $left < $macro_channel_min} {
    error "$role channel [expr {$right - $left}] um is under $macro_channel_min um"
  }
}
