# Hand-off views: a Liberty model of one set of constraints and corner, and once the LEF abstract and pin order

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/netlist.tcl
source $flow_dir/handoff_liberty.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set out_dir $::env(HANDOFF)

# One mode and corner alone in the session, or the fast model takes the slow
# clock-to-output times and hides hold at the top level.
read_db $build_dir/final/narthex_seq.odb
foreach file [corner_libraries $corner] {
  read_liberty $file
}

# The model is written from constraints without the ports' driving cell,
# which would otherwise go into every arc.
read_sdc $::env(MODEL_SDC)
read_spef $out_dir/narthex_seq.spef
write_timing_model -library_name $::env(LIBRARY) -cell_name narthex_seq $::env(MODEL)

if {!$::env(ABSTRACT)} {
  exit
}

write_abstract_lef -bloat_occupied_layers $out_dir/narthex_seq.lef

# Pin order for the neighbours: north and south from west to east, east and
# west from north to south
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sides [dict create north {} south {} east {} west {}]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } else {
        set side west
      }
      dict lappend sides $side [list [$bterm getName] $layer $x $y]
    }
  }
}
foreach {side key order} {north 2 increasing south 2 increasing east 3 decreasing west 3 decreasing} {
  set file [open $out_dir/pins_$side.csv w]
  puts $file "order,pin,layer,x_um,y_um"
  set number 0
  foreach entry [lsort -real -index $key -$order [dict get $sides $side]] {
    lassign $entry name layer x y
    puts $file [format "%d,%s,%s,%.3f,%.3f" [incr number] $name $layer $x $y]
  }
  close $file
}
