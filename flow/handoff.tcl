# Hand-off views: a Liberty model of one corner, and once the LEF abstract and pin order

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/netlist.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set out_dir $::env(HANDOFF)

# One corner alone in the session, or the fast model takes the slow
# clock-to-output times and hides hold at the top level.
read_db $build_dir/final/narthex_seq.odb
set tag [dict get $corner_tags $corner]
foreach flavor $vt_flavors {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}_${tag}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# The model is written from constraints without the ports' driving cell,
# which would otherwise go into every arc.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
source $platform_dir/setRC.tcl
read_spef $build_dir/final/narthex_seq.spef
write_timing_model -library_name narthex_seq_$corner -cell_name narthex_seq $out_dir/narthex_seq_$corner.lib

if {$corner ne "ss"} {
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
  set file [open $out_dir/pins_$side.txt w]
  puts $file [format "%-6s %-28s %-5s %10s %10s" order pin layer x_um y_um]
  set number 0
  foreach entry [lsort -real -index $key -$order [dict get $sides $side]] {
    lassign $entry name layer x y
    puts $file [format "%-6d %-28s %-5s %10.3f %10.3f" [incr number] $name $layer $x $y]
  }
  close $file
}
