# Metal-only ECO on the released layout, with spare cells

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/modes.tcl
source $flow_dir/eco_config.tcl
set eco $::env(ECO)
set eco_dir $::env(ECO_DIR)
set release $::env(ECO_RELEASE)
set work [file join $eco_dir layout]
file mkdir $work

read_db $release/narthex_seq.odb
read_libraries

# The port budgets count from the mean clock arrival, which the constraints
# measure as they are read, so the parasitics are read before them and again
# after, as sign-off does.
read_spef $::env(ECO_RELEASE_SPEF)
read_modes
read_spef $::env(ECO_RELEASE_SPEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Layout procedures

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc find_iterm {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  return $iterm
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc term_place {term} {
  global dbu
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return [centre [$term getInst]]
}

proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# The net that carries a kept signal. A port is read behind its input buffer
# or ahead of its output buffer, so that the port keeps a single load.
proc kept_net {words} {
  set block [ord::get_db_block]
  lassign $words kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name in the layout"
    }
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      set sinks [sinks_of $net]
      if {[llength $sinks] == 1 && ![string match *dbBTerm* [lindex $sinks 0]] && [is_buffer [[lindex $sinks 0] getInst]]} {
        return [list [output_net [[lindex $sinks 0] getInst]] $bterm]
      }
      return [list $net $bterm]
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set input [input_iterm [$driver getInst]]
      return [list [$input getNet] [driver_of [$input getNet]]]
    }
    return [list $net $driver]
  }
  set iterm [find_iterm $name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$name/$pin has no net in the layout"
  }

  # A hold delay cell drives weakly and late, so an input is read ahead of it.
  set driver [driver_of $net]
  while {$kind eq "input" && $driver ne "NULL" && [string match HB* [[[$driver getInst] getMaster] getName]]} {
    set net [[input_iterm [$driver getInst]] getNet]
    set driver [driver_of $net]
  }
  return [list $net $iterm]
}

# The pin that a changed endpoint moves to its new driver: the input of the
# farthest buffer that feeds the endpoint alone, so that port and hold buffers
# stay in front of it, or the endpoint itself.
proc moved_term {words} {
  set block [ord::get_db_block]
  lassign $words kind name pin
  if {$kind eq "port"} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      error "no port $name in the layout"
    }
  } else {
    set term [find_iterm $name $pin]
  }
  set endpoint $term
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL" || [llength [sinks_of $net]] != 1} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set term [input_iterm [$driver getInst]]
  }
  return [list $term $endpoint]
}

# Clock of a register: the port or clock gate output behind the tree's buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return {}
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list output [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[input_iterm $inst] getNet]
  }
  return {}
}

proc leaf_clock_net {root x y} {
  global register_places
  foreach entry $register_places {
    lassign $entry inst rx ry
    lappend distances [list [expr {hypot($rx - $x, $ry - $y)}] $inst]
  }
  foreach entry [lsort -real -index 0 $distances] {
    set inst [lindex $entry 1]
    set net [[$inst findITerm CLK] getNet]
    if {[clock_root $net] eq $root} {
      return [list $net $inst]
    }
  }
  error "no register of the clock $root in the layout"
}

proc pin_slack {term kind} {
  if {[string match *dbBTerm* $term]} {
    set object [get_ports [$term getName]]
  } else {
    set object [get_pins [term_name $term]]
  }
  set slack [get_property $object slack_$kind]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    return "untimed"
  }
  return [format %.1f $slack]
}

proc split_pin {name} {
  set cut [string last / $name]
  return [list [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]]
}

# A spare is free while its inputs sit on tie nets and its output is open.
proc spare_is_free {inst} {
  global spare_prefix
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match "$spare_prefix*" [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc nearest_free_spare {pattern x y} {
  global eco_spare_reach
  set best ""
  set best_distance $eco_spare_reach
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || ![string match $pattern [[$inst getMaster] getName]] || ![spare_is_free $inst]} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance <= $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc scene_slacks {} {
  set figures {}
  foreach scene {ss ff shift_ss shift_ff} {
    lappend figures setup_$scene [format %.1f [sta::worst_slack -max -corner $scene]]
    lappend figures hold_$scene [format %.1f [sta::worst_slack -min -corner $scene]]
  }
  return $figures
}

# The router's own extractor read the patch's slowest path 4.7 ps faster than
# sign-off, so the edited layout goes out as DEF to the extraction
# that the hand-off uses, which gives sign-off's parasitics.
proc extract_and_read {file} {
  global work flow_dir
  write_def $work/extract.def
  set ::env(DEF) $work/extract.def
  set ::env(SPEF) $file
  set ::env(NETLIST) $work/extract.v
  if {[catch {exec $::env(ECO_EXTRACTOR) -exit -no_splash $flow_dir/handoff_extract.tcl > $work/extract.log 2>@1} message]} {
    error "extraction failed, see $work/extract.log: $message"
  }
  read_spef $file
}

# The driver of a net, or the input port that drives it
proc source_of {net} {
  set driver [driver_of $net]
  foreach bterm [$net getBTerms] {
    if {$driver eq "NULL" && [$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    }
  }
  return $driver
}

# Nets that carry a kept signal or its complement through repeaters, each as
# {net inverted driver}. A tap on the complement needs a spare inverter.
proc tap_candidates {net} {
  set found [list [list $net 0 [source_of $net]]]
  set pending [list [list $net 0 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted depth
    set pending [lrange $pending 1 end]
    if {$depth >= 3} {
      continue
    }
    foreach sink [sinks_of $net] {
      if {[string match *dbBTerm* $sink]} {
        continue
      }
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      if {[is_spare $inst] || ![regexp {^(BUF|INV)} $master]} {
        continue
      }
      set output [output_net $inst]
      if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} {
        continue
      }
      set polarity [expr {[string match INV* $master] ? !$inverted : $inverted}]
      lappend found [list $output $polarity [source_of $output]]
      lappend pending [list $output $polarity [expr {$depth + 1}]]
    }
  }
  return $found
}

proc driver_slack {driver} {
  if {$driver eq "NULL"} {
    return 1e6
  }
  set slack [pin_slack $driver max]
  return [expr {$slack eq "untimed" ? 1e6 : $slack}]
}

# Points of the change in the layout

set candidates [dict create]
set clocks [dict create]
set endpoints [dict create]
set points [open $eco_dir/points.tsv]
while {[gets $points line] >= 0} {
  set words [split $line]
  set role [lindex $words 0]
  set port [lindex $words 1]
  set reference [lrange $words 2 end]
  switch $role {
    anchor {
      dict lappend candidates $port [kept_net $reference]
    }
    clock {
      dict set clocks $port $reference
    }
    endpoint {
      dict set endpoints $port [moved_term $reference]
    }
    default {
      error "points.tsv: line not understood: $line"
    }
  }
}
close $points

# Slack before, on the release's parasitics as sign-off extracts them
set slack_before [scene_slacks]
set endpoint_before [dict create]
set endpoint_ports [dict create]
dict for {port terms} $endpoints {
  set endpoint [lindex $terms 1]
  dict set endpoint_before $port [list [pin_slack $endpoint max] [pin_slack $endpoint min]]
  dict set endpoint_ports [term_name $endpoint] $port
}

# Taps
# Each patch input reads the net with the most setup slack among the kept nets
# that carry its value and their copies behind buffers and inverters. A net
# with eco_tap_slack or more is taken as it is, since a tap costs its paths
# far less. A complement is read through a spare inverter, which also keeps
# the patch's wire off the kept net.
set anchors [dict create]
set inverted_taps {}
set taps {}
dict for {port kept} $candidates {
  set default [lindex $kept 0 0]
  set options {}
  foreach entry $kept {
    foreach candidate [tap_candidates [lindex $entry 0]] {
      lassign $candidate net inverted driver
      lappend options [list [driver_slack $driver] $inverted $net $driver]
    }
  }
  set direct [lsort -real -decreasing -index 0 [lsearch -all -inline -index 1 $options 0]]
  set chosen [lindex $direct 0]
  set best [lindex [lsort -real -decreasing -index 0 $options] 0]
  if {[lindex $chosen 0] < $eco_tap_slack && [lindex $best 0] > [lindex $chosen 0]} {
    set chosen $best
  }
  lassign $chosen slack inverted net driver
  if {$driver eq "NULL"} {
    set driver [lindex $kept 0 1]
  }
  dict set anchors $port [list $net $driver]
  if {$inverted} {
    lappend inverted_taps $port
  }
  lappend taps [list $port [$default getName] [format %.1f [driver_slack [source_of $default]]] [$net getName] \
    [expr {$inverted ? "complement" : "same"}] [format %.1f $slack] [llength $options]]
}

# Spares and places for the assignment
set context [open $work/context.tsv w]
foreach inst [$block getInsts] {
  if {![is_spare $inst] || [[$inst getMaster] getName] eq $spare_tie_cell} {
    continue
  }
  puts $context [format "spare %s %s %.3f %.3f %d" [$inst getName] [[$inst getMaster] getName] {*}[centre $inst] \
    [spare_is_free $inst]]
}
dict for {port value} $anchors {
  lassign $value net term
  puts $context [format "point %s %.3f %.3f" $port {*}[term_place $term]]
}
dict for {port terms} $endpoints {
  puts $context [format "point %s %.3f %.3f" $port {*}[term_place [lindex $terms 1]]]
}
foreach port [dict keys $clocks] {
  puts $context "clock $port"
}
foreach port $inverted_taps {
  puts $context "inverted $port"
}
close $context

set libraries {}
foreach library $::env(SLOW_LIBS) {
  lappend libraries --lib $library
}
set scripts_dir [file join [file dirname $flow_dir] scripts]
if {[catch {exec python3 $scripts_dir/eco_assign.py $eco_dir/mapped.v $work/context.tsv {*}$libraries \
    --reach $eco_spare_reach --plan $work/plan.tsv 2>@1} message]} {
  puts $message
  if {[string match "*ECO STOP*" $message]} {
    error "no database written: the spares cannot take the patch"
  }
  error "no database written: the assignment of spares failed"
}
puts $message

# Registers by place, for the clock of new registers
set register_places {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lappend register_places [list $inst {*}[centre $inst]]
  }
}

# Clock of each new register, chosen before any edit
set plan [open $work/plan.tsv]
set plan_lines [split [string trim [read $plan]] \n]
close $plan
set leaf_nets [dict create]
foreach line $plan_lines {
  lassign [split $line] role spare pin direction kind name
  if {$role eq "pin" && $kind eq "anchor" && [dict exists $clocks $name]} {
    dict set leaf_nets $spare [leaf_clock_net [dict get $clocks $name] {*}[centre [$block findInst $spare]]]
  }
}

# Slack through the taps
# A tap's cost is what the worst paths through the tapped net lose, read at
# the net's own loads so that the patch's new paths stay out of it. A new
# register's cost is read at the other registers of its leaf clock net.
proc worst_through {terms kind} {
  set worst ""
  foreach term $terms {
    set slack [pin_slack $term $kind]
    if {$slack ne "untimed" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "untimed" : $worst}]
}

set tap_loads {}
dict for {port value} $anchors {
  set net [lindex $value 0]
  lappend tap_loads [list $port [$net getName] [sinks_of $net]]
}
dict for {spare value} $leaf_nets {
  set net [lindex $value 0]
  set terms {}
  foreach sink [sinks_of $net] {
    foreach iterm [[$sink getInst] getITerms] {
      if {[$iterm getNet] ne $net && [$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        lappend terms $iterm
      }
    }
  }
  lappend tap_loads [list clock [$net getName] $terms]
}
set tap_before {}
foreach entry $tap_loads {
  set terms [lindex $entry 2]
  lappend tap_before [list [worst_through $terms max] [worst_through $terms min]]
}

# Edits
# The router keeps its guides for every net that the edits leave alone.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

set touched [dict create]
set new_nets [dict create]
set used {}
set moved {}
set clock_sources {}

proc patch_net {name} {
  global new_nets block eco touched
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block "eco_${eco}_[string trim $name _]"]
    if {$net eq "NULL"} {
      error "net eco_${eco}_$name exists already"
    }
    dict set new_nets $name $net
    dict set touched $net 1
  }
  return [dict get $new_nets $name]
}

# Spares and their tie nets are dont_touch, which bars the edit, so the mark is
# lifted for it and put back afterwards.
set held {}
proc reconnect {term net} {
  global touched held
  set old [$term getNet]
  set objects [list $net]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  if {![string match *dbBTerm* $term]} {
    lappend objects [$term getInst]
  }
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set touched $old 1
    $term disconnect
  }
  $term connect $net
  dict set touched $net 1
}

foreach line $plan_lines {
  set words [split $line]
  switch [lindex $words 0] {
    use {
      lassign $words - spare master gate gate_master x y distance
      lappend used [list $spare $master $gate $gate_master $x $y $distance]
    }
    pin {
      lassign $words - spare pin direction kind name
      set iterm [find_iterm $spare $pin]
      switch $kind {
        tie {
          continue
        }
        anchor {
          if {[dict exists $clocks $name]} {
            lassign [dict get $leaf_nets $spare] net source
            lappend clock_sources [list $spare [$net getName] [$source getName]]
          } else {
            set net [lindex [dict get $anchors $name] 0]
          }
        }
        net {
          set net [patch_net $name]
        }
      }
      reconnect $iterm $net
    }
    endpoint {
      lassign $words - port kind name
      if {$kind eq "anchor"} {
        set net [lindex [dict get $anchors $name] 0]
      } else {
        set net [patch_net $name]
      }
      set term [lindex [dict get $endpoints $port] 0]
      lappend moved [list [term_name $term] [[$term getNet] getName] [$net getName]]
      reconnect $term $net
    }
    default {
      error "plan.tsv: line not understood: $line"
    }
  }
}
foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}

# Route again
# The wires of every net that gained or lost a pin are taken up, and the router
# lays them again around the wires that stay. A stop on a pin without access
# (DRT-1231) names nets that the edit did not touch: their wires go too, and
# the router runs again.
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set rerouted {}
proc route_touched {} {
  global touched rerouted work block eco_route_rounds
  destroy_wires [dict keys $touched]
  puts "[dict size $touched] nets routed again"
  lappend rerouted {*}[lmap net [dict keys $touched] {$net getName}]
  global_route -end_incremental
  for {set round 1} {1} {incr round} {
    set route_log ""
    if {![catch {tee -variable route_log [list detailed_route -output_drc $work/drc.rpt -verbose 1]} message]} {
      break
    }
    set stopped [regexp -all -inline {DRT-1231[^\n]*} "$route_log\n$message"]
    if {$round >= $eco_route_rounds || [llength $stopped] == 0} {
      error "detailed route failed: $message"
    }
    set nets {}
    foreach line $stopped {
      foreach word [split $line " ,:'"] {
        set net [$block findNet $word]
        if {$net ne "NULL"} {
          lappend nets $net
          lappend rerouted $word
        }
      }
    }
    puts "detailed route stopped on [llength $nets] nets without pin access, round $round"
    destroy_wires $nets
  }
  set violations 0
  if {[file exists $work/drc.rpt]} {
    set report [open $work/drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  puts "router violations $violations"
  require_supplies
  extract_and_read $work/narthex_seq.spef
  return $violations
}

set violations [route_touched]

proc patch_slacks {} {
  global endpoints used
  set rows {}
  dict for {port terms} $endpoints {
    set endpoint [lindex $terms 1]
    lappend rows [list [term_name $endpoint] [pin_slack $endpoint max] [pin_slack $endpoint min]]
  }
  foreach entry $used {
    set spare [lindex $entry 0]
    set master [lindex $entry 1]
    if {[string match SDF* $master]} {
      set d [find_iterm $spare D]
      lappend rows [list [term_name $d] [pin_slack $d max] [pin_slack $d min]]
    }
  }
  return $rows
}
set patch_first [patch_slacks]
set patch_after $patch_first

# Repair in metal
# A patch endpoint that misses its margin gets the nearest free spare buffer in
# front of it: the buffer adds delay to a hold path, and it drives the wire
# near the pin for a setup path that a small spare drives from afar. A path
# that misses setup outright is too long for a buffer to mend, so it is left
# to the floors below.
set repairs {}
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  set failing {}
  foreach row $patch_after {
    lassign $row name setup hold
    set late [expr {$setup ne "untimed" && $setup < $eco_patch_setup_margin}]
    if {$late && $setup < 0} {
      continue
    }
    if {$late || ($hold ne "untimed" && $hold < $eco_patch_hold_margin)} {
      lappend failing $row
    }
  }
  if {[llength $failing] == 0} {
    break
  }
  global_route -start_incremental
  set touched [dict create]
  foreach row $failing {
    lassign $row name setup hold
    if {[string first / $name] < 0} {
      set term [lindex [dict get $endpoints [dict get $endpoint_ports $name]] 0]
    } else {
      set term [find_iterm {*}[split_pin $name]]
    }
    set buffer [nearest_free_spare $repair_buffer_function {*}[term_place $term]]
    if {$buffer eq ""} {
      puts "ECO STOP: $name misses its margin (setup $setup, hold $hold ps), and no free spare buffer lies within $eco_spare_reach um of it."
      error "no database written: the patch misses its margins"
    }
    set net [patch_net "repair${round}_[llength $repairs]"]
    reconnect [$buffer findITerm A] [$term getNet]
    reconnect [$buffer findITerm Y] $net
    reconnect $term $net
    lappend used [list [$buffer getName] [[$buffer getMaster] getName] repair$round [[$buffer getMaster] getName] \
      {*}[centre $buffer] 0.0]
    lappend repairs [list $name $setup $hold [$buffer getName]]
    puts "repair round $round: [$buffer getName] in front of $name (setup $setup, hold $hold ps)"
  }
  foreach object [lsort -unique $held] {
    $object setDoNotTouch 1
  }
  set violations [route_touched]
  set patch_after [patch_slacks]
}
set slack_after [scene_slacks]

# A stopped run keeps this table too, since it measures what a tap costs.
set tap_lines [list "Slack through the taps, ps, worst of the scenes at the tapped net's loads (release, after, cost)"]
lappend tap_lines [format "  %-6s %-28s %5s %9s %9s %7s %9s %9s %7s" input net loads setup setup cost hold hold cost]
foreach entry $tap_loads before $tap_before {
  lassign $entry port name terms
  set row [list $port $name [llength $terms]]
  foreach kind {max min} old $before {
    set new [worst_through $terms $kind]
    set cost [expr {"untimed" in [list $old $new] ? "-" : [format %.1f [expr {$old - $new}]]}]
    lappend row $old $new $cost
  }
  lappend tap_lines [format "  %-6s %-28s %5d %9s %9s %7s %9s %9s %7s" {*}$row]
}
set file [open $work/taps.txt w]
puts $file [join $tap_lines \n]
close $file
puts [join $tap_lines \n]

# Paths through the taps carry the patch's load too. No scene may end below
# its floor unless the release already lay lower.
set broken {}
foreach {key value} $slack_before {
  set after [dict get $slack_after $key]
  set floor [expr {[string match setup* $key] ? $eco_setup_floor : $eco_hold_floor}]
  if {$after < $floor && $after < $value} {
    lappend broken [list $key $value $after $floor]
  }
}
if {[llength $broken] > 0} {
  foreach entry $broken {
    lassign $entry key value after floor
    regexp {^(setup|hold)_(.*)$} $key -> check scene
    set side [expr {$check eq "setup" ? "max" : "min"}]
    tee -variable paths [list report_checks -corner $scene -path_delay $side -sort_by_slack -group_path_count 5 \
      -fields {slew cap fanout} -digits 1]
    set file [open $work/stop_$key.rpt w]
    puts $file $paths
    close $file
    regexp {Startpoint: (\S+)} $paths -> start
    regexp {Endpoint: (\S+)} $paths -> end
    puts "ECO STOP: worst $check slack of scene $scene would fall from $value to $after ps, below the floor of $floor ps,\
      on the path from $start to $end ($work/stop_$key.rpt)."
  }
  error "no database written: the patch takes timing below its floor"
}

# Outputs
set final_dir [file join $eco_dir final]
file mkdir $final_dir
write_db $final_dir/narthex_seq.odb
write_def $final_dir/narthex_seq.def
write_verilog $final_dir/narthex_seq.v

# The router may move a neighbour's wire to clear a spacing fault around the
# new wires, so the nets whose wiring changed are read from the two DEFs, and
# not taken from the nets that the stage took up.
set wired [split [string trim [exec python3 $scripts_dir/eco_wiring.py $release/narthex_seq.def $final_dir/narthex_seq.def]] \n]
set taken_up [lsort -unique $rerouted]

set report [open $final_dir/eco_report.txt w]
puts $report "ECO $eco on the released layout"
puts $report ""
puts $report "Spare cells used"
puts $report [format "  %-24s %-22s %-22s %8s %8s %6s" spare kind "patch cell" x_um y_um aim_um]
foreach entry $used {
  lassign $entry spare master gate gate_master x y distance
  puts $report [format "  %-24s %-22s %-22s %8.2f %8.2f %6.1f" $spare $master $gate $x $y $distance]
}
puts $report ""
puts $report "Taps (patch input, kept net and its driver's setup slack, net read, polarity, its slack, candidates)"
foreach entry $taps {
  puts $report [format "  %-6s %-28s %8s  %-28s %-10s %8s %3d" {*}$entry]
}
puts $report ""
puts $report "Clock of new registers (leaf net of the nearest register of the same clock)"
foreach entry $clock_sources {
  puts $report "  [lindex $entry 0]: [lindex $entry 1], as [lindex $entry 2]"
}
puts $report ""
puts $report "Endpoint pins moved (pin, old net, new net)"
foreach entry $moved {
  puts $report "  moved [join $entry {  }]"
}
puts $report ""
puts $report "Nets whose wiring changed ([llength $wired]; moved means the router moved a wire of a net the stage left alone)"
foreach name $wired {
  puts $report [format "  %-40s %s" $name [expr {$name in $taken_up ? "routed again" : "moved"}]]
}
foreach name $taken_up {
  if {$name ni $wired} {
    puts $report [format "  %-40s %s" $name "routed again as it was"]
  }
}
puts $report ""
puts $report "Router violations $violations"
puts $report ""
puts $report "Functional constraints [dict get $mode_sdc func]"
puts $report ""
puts $report [join $tap_lines \n]
puts $report ""
puts $report "Worst slack by scene, ps, on sign-off's extraction (release, after; floors setup $eco_setup_floor, hold $eco_hold_floor)"
foreach {key value} $slack_before {
  puts $report [format "  %-16s %8s %8s" $key $value [dict get $slack_after $key]]
}
puts $report ""
puts $report "Slack at the patch's endpoints, ps, worst of the scenes (release, first route, final)"
puts $report [format "  %-40s %9s %9s %9s %9s %9s %9s" endpoint setup hold setup hold setup hold]
foreach row $patch_after first $patch_first {
  lassign $row name setup hold
  set before {- -}
  if {[dict exists $endpoint_ports $name]} {
    set before [dict get $endpoint_before [dict get $endpoint_ports $name]]
  }
  puts $report [format "  %-40s %9s %9s %9s %9s %9s %9s" $name {*}$before {*}[lrange $first 1 2] $setup $hold]
}
puts $report ""
puts $report "Repairs in metal ([llength $repairs]; margins setup $eco_patch_setup_margin ps, hold $eco_patch_hold_margin ps)"
foreach entry $repairs {
  lassign $entry name setup hold buffer
  puts $report "  $buffer in front of $name, which read setup $setup, hold $hold ps"
}
close $report
puts [exec cat $final_dir/eco_report.txt]
