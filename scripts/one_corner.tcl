# The routed design with the libraries of one corner alone, as sign-off times it

read_physical_libraries
read_def $::env(DEF)
set tag [dict get $corner_tags $corner]
foreach flavor $vt_flavors {
  foreach file [kit_liberty $flavor $tag] {
    read_liberty $file
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
