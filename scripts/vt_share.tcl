# Share of SLVT cells, against the limit

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl

set share_limit [expr {[info exists ::env(SHARE_MAX)] ? $::env(SHARE_MAX) : min($slvt_share_max, $slvt_share_release)}]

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
puts $report [format "SLVT share %.2f %%, limit %.2f %% (the lower of %.0f %% and release 1.3's %.2f %%)" \
  [expr {100 * $share}] [expr {100 * $share_limit}] [expr {100 * $slvt_share_max}] [expr {100 * $slvt_share_release}]]
set passed [expr {$share <= $share_limit}]
puts $report [expr {$passed ? "PASS" : "FAIL SLVT share over the limit"}]
close $report

set handle [open $::env(REPORT)]
puts [read $handle]
close $handle
if {!$passed} {
  exit 1
}
