# Layout picture of one stage, drawn from its DEF

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_def $::env(DEF)

# The supply straps would hide the cells, and this session writes nothing back.
foreach net {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    odb::dbSWire_destroy $wire
  }
}
set width 800
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
save_image -width $width $::env(IMAGE)
