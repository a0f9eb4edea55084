# Clock insertion by sink group at SS and FF, from the group tables of the clock report

lassign $argv slow_table fast_table summary_file

proc read_table {file_name} {
  set handle [open $file_name]
  set rows [dict create]
  set order {}
  foreach line [split [string trim [read $handle]] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] != 7} {
      error "$file_name: not a group row: $line"
    }
    set key [lrange $fields 0 1]
    dict set rows $key [lrange $fields 2 end]
    lappend order $key
  }
  close $handle
  return [list $order $rows]
}

lassign [read_table $slow_table] order slow
lassign [read_table $fast_table] fast_order fast
if {[lsort $order] ne [lsort $fast_order]} {
  error "the SS and FF tables list different groups"
}

set lines [list \
  "Clock insertion of narthex_seq by sink group, in ps, on the routed layout with extracted" \
  "parasitics and the functional constraints. The minimum is the earliest early arrival and" \
  "the maximum the latest late arrival, both with the 5% derate. Mean and spread are taken" \
  "midway between early and late. Port registers are those on the paths of each port group." \
  "" \
  [string trimright [format "%-27s %-9s %6s  %-29s  %s" "" "" "" "   SS" "   FF"]] \
  [format "%-27s %-9s %6s  %6s %6s %6s %8s  %6s %6s %6s %8s" group clock sinks min mean max spread min mean max spread]]
foreach key $order {
  lassign $key group clock
  lassign [dict get $slow $key] sinks slow_min slow_mean slow_max slow_spread
  lassign [dict get $fast $key] fast_sinks fast_min fast_mean fast_max fast_spread
  if {$sinks != $fast_sinks} {
    error "$group on $clock has $sinks sinks at SS and $fast_sinks at FF"
  }
  lappend lines [format "%-27s %-9s %6d  %6.1f %6.1f %6.1f %8.1f  %6.1f %6.1f %6.1f %8.1f" \
    $group $clock $sinks $slow_min $slow_mean $slow_max $slow_spread $fast_min $fast_mean $fast_max $fast_spread]
}

set handle [open $summary_file w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
