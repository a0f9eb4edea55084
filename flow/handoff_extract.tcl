# Parasitics and gate-level netlist of the routed block for the hand-off

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_def $::env(DEF)

# The extractor takes via resistance from the technology LEF, which has none.
# We set the kit's values (kilohms in its RC settings) on the cut layers, so the
# parasitics are those that sign-off times.
set tech [ord::get_db_tech]
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)

# Fill and tap cells carry no logic and have no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
