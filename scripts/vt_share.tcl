# Share of SLVT cells, against the limit

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl

set share_limit [expr {[info exists ::env(SHARE_MAX)] ? $::env(SHARE_MAX) : $slvt_share_max}]

read_physical_libraries
read_def $::env(DEF)

# Fill and taps carry no logic and are left out.
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [$master getName] -> flavor]} {
    error "[$inst getName]: no threshold flavour in [$master getName]"
  }
  dict incr counts $flavor
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {double($slvt) / $cells}]
set report [open $::env(REPORT) w]
puts $report [format "%-8s %8s %8s" flavour cells share]
foreach {flavor name} {L LVT SL SLVT R RVT SRAM SRAM} {
  if {[dict exists $counts $flavor]} {
    set count [dict get $counts $flavor]
    puts $report [format "%-8s %8d %7.2f%%" $name $count [expr {100.0 * $count / $cells}]]
  }
}
puts $report [format "%-8s %8d" total $cells]
puts $report ""
puts $report [format "SLVT share %.2f %%, limit %.0f %%" [expr {100 * $share}] [expr {100 * $share_limit}]]
puts $report "SLVT cells $slvt of $cells"

# Without REFERENCE_SLVT and REFERENCE_CELLS the layout is only measured, as
# the reference of another. The final layout may not exceed the timing ECO's
# share, which is compared from the cell counts, since the two layouts need
# not hold the same number of cells.
if {![info exists ::env(REFERENCE_SLVT)] && ![info exists ::env(REFERENCE_CELLS)]} {
  puts $report "measured only, no limit applied"
  set passed 1
} else {
  set reference_slvt [expr {[info exists ::env(REFERENCE_SLVT)] ? $::env(REFERENCE_SLVT) : ""}]
  set reference_cells [expr {[info exists ::env(REFERENCE_CELLS)] ? $::env(REFERENCE_CELLS) : ""}]
  if {![string is integer -strict $reference_slvt] || ![string is integer -strict $reference_cells]
      || $reference_slvt < 0 || $reference_cells <= 0} {
    error "vt_share: no reference counts: REFERENCE_SLVT '$reference_slvt', REFERENCE_CELLS '$reference_cells'"
  }
  puts $report [format "SLVT share %.4f %% against %.4f %% of the timing ECO's layout (%d of %d cells)" \
    [expr {100 * $share}] [expr {100.0 * $reference_slvt / $reference_cells}] $reference_slvt $reference_cells]
  set passed [expr {$share <= $share_limit && wide($slvt) * $reference_cells <= wide($reference_slvt) * $cells}]
  puts $report [expr {$passed ? "PASS" : "FAIL SLVT share over a limit"}]
}
close $report

set handle [open $::env(REPORT)]
puts [read $handle]
close $handle
if {!$passed} {
  exit 1
}
