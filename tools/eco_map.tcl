# ECO patch mapped onto the spare cell kinds
lassign $argv patch out_file kinds

# The spares are LVT, so only the LVT libraries are read.
foreach library $env(SLOW_LIBS) {
  if {[string match *_LVT_* $library]} {
    read_liberty $library
  }
}

# Every cell but the spare kinds is barred. A spare scan flop stands in for the
# plain flop of the same size, with its scan pins left tied.
set allowed {}
foreach kind $kinds {
  lappend allowed [string map {SDFH DFFHQN} $kind]
}
set_dont_use *
unset_dont_use $allowed
set_port_buffer -none

read_rtl -top eco_patch $patch
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# the core period of the 950 MHz grade, at which the layout is closed
synthesize -goal speed -period 1052
report_cell_usage
write_netlist -flat $out_file
