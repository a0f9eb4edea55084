# Liberty of one corner for the timing sessions of the hand-off

# The kit's clock gate has a condition on its clock arc that the timer reads as
# false while SE is held high, so in shift mode every gated register would lose
# its clock. The sequential cells are therefore read from run-time copies
# without that condition, which make writes into the folder SEQUENTIAL_LIBERTY.
proc corner_libraries {corner} {
  global lib_dir vt_flavors corner_tags macro_masters
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach flavor $vt_flavors {
    foreach file [kit_liberty $flavor $tag] {
      if {[string match *_SEQ_* [file tail $file]]} {
        set file [file join $::env(SEQUENTIAL_LIBERTY) [file tail $file]]
        if {![file exists $file]} {
          error "no run-time copy $file of the sequential cells"
        }
      }
      lappend files $file
    }
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}
