# Layout picture of one stage, drawn from its DEF

source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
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
