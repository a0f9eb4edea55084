# Metal-only ECO on the released layout, with spare cells

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/modes.tcl
source $flow_dir/session.tcl
source $flow_dir/eco_config.tcl
set eco $::env(ECO)
set eco_dir $::env(ECO_DIR)
set release $::env(ECO_RELEASE)
set work [file join $eco_dir layout]
file mkdir $work

# The router weighs each net by its slack, so the editing session keeps the
# timing that routing had before: both corners and both modes, with the
# parasitics read before and after the constraints. No figure that the stage
# reports or compares comes from it (see Timing below).
read_db $release/narthex_seq.odb
read_libraries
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

# A pin or port as the timing sessions name it
proc term_object {term} {
  if {[string match *dbBTerm* $term]} {
    return [list port [$term getName]]
  }
  return [list pin [term_name $term]]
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

# Timing
# Each scene is timed as sign-off times it: one corner and one mode's
# constraints in a session of its own, with the parasitics read before the
# constraints, in the timer that sign-off runs (ECO_TIMER). The constraints
# pick the register that counts as the mean clock arrival for the port
# budgets, and they pick another with both corners loaded. The router's own
# timer, even with one corner, read the port slacks of release 1.4 up to
# 24.5 ps below sign-off. The sessions run one after the other.
set scenes [list \
  ss [list ss [dict get $mode_sdc func]] \
  ff [list ff [dict get $mode_sdc func]] \
  shift_ss [list ss [dict get $mode_sdc shift]] \
  shift_ff [list ff [dict get $mode_sdc shift]]]

# Times a layout (a DEF) in the scenes named. Returns for each its figures,
# the setup and hold slack of each object, and in scene ss the wire
# capacitance of the nets given and the slacks with each swap of a cell's
# master.
proc time_layout {label names layout spef objects {nets {}} {swaps {}} {paths ""}} {
  global scenes work flow_dir
  set timed [dict create]
  foreach scene $names {
    lassign [dict get $scenes $scene] corner sdc
    set request [dict create layout $layout corner $corner sdc $sdc spef $spef objects $objects nets {} swaps {} \
      paths [expr {$paths eq "" ? "" : "$paths/$scene"}]]
    if {$scene eq "ss"} {
      dict set request nets $nets
      dict set request swaps $swaps
    }
    set name $work/session_${label}_$scene
    set handle [open $name.request w]
    puts $handle $request
    close $handle
    file delete $name.result
    if {[catch {exec env ECO_SESSION_REQUEST=$name.request ECO_SESSION_RESULT=$name.result $::env(ECO_TIMER) -exit \
        -no_splash -threads $::env(THREADS) $flow_dir/eco_timing.tcl > $name.log 2>@1} message] || ![file exists $name.result]} {
      error "timing session of scene $scene failed, see $name.log: $message"
    }
    set handle [open $name.result]
    set result [read $handle]
    close $handle
    set slacks [dict create]
    foreach object $objects values [dict get $result slacks] {
      dict set slacks $object $values
    }
    dict set result slacks $slacks
    set caps [dict create]
    foreach net [dict get $request nets] cap [dict get $result caps] {
      dict set caps $net $cap
    }
    dict set result caps $caps
    set swapped [dict create]
    foreach {key swap swap_objects} [dict get $request swaps] values [dict get $result swapped] {
      set slacks [dict create]
      foreach object $swap_objects value $values {
        dict set slacks $object $value
      }
      dict set swapped $key $slacks
    }
    dict set result swapped $swapped
    dict set timed $scene $result
    puts "timed $label in scene $scene: setup [dict get $result setup], hold [dict get $result hold],\
      SRAM reads [dict get $result sram_read], SRAM inputs [dict get $result sram_input]"
  }
  return $timed
}

# Slack of a timed object, in one scene or the worst of them
proc timed_slack {timed object side {scene ""}} {
  set index [expr {$side eq "max" ? 0 : 1}]
  set worst untimed
  dict for {name result} $timed {
    if {$scene ne "" && $name ne $scene} {
      continue
    }
    set value [lindex [dict get $result slacks $object] $index]
    if {$value ne "untimed" && ($worst eq "untimed" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

proc worst_through {timed terms side {scene ""}} {
  set worst untimed
  foreach term $terms {
    set slack [timed_slack $timed [term_object $term] $side $scene]
    if {$slack ne "untimed" && ($worst eq "untimed" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc ps {value} {
  return [expr {$value eq "untimed" ? "untimed" : [format %.1f $value]}]
}

# The router's own extractor read the patch's slowest path 4.7 ps faster than
# sign-off, so the edited layout goes out as DEF to the extraction that the
# hand-off uses, which gives sign-off's parasitics. The sessions read that DEF.
proc extract {} {
  global work
  write_def $work/extract.def
  set ::env(DEF) $work/extract.def
  set ::env(SPEF) $work/narthex_seq.spef
  set ::env(NETLIST) $work/extract.v
  if {[catch {exec $::env(ECO_EXTRACTOR) -exit -no_splash $::flow_dir/handoff_extract.tcl > $work/extract.log 2>@1} message]} {
    error "extraction failed, see $work/extract.log: $message"
  }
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

# Flavour of a net's driver, for the tap thresholds. An input port takes that
# of the cell that drives it in the constraints (BUFx4, LVT). A macro has no
# flavour of its own and takes the highest threshold.
proc driver_flavour {driver} {
  if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
    return L
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[[$driver getInst] getMaster] getName] -> flavour]} {
    return $flavour
  }
  return R
}

proc wire_length {net} {
  global dbu
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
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

# Nets that can carry each patch input, with their drivers
set options_of [dict create]
set objects {}
dict for {port kept} $candidates {
  set options {}
  foreach entry $kept {
    foreach candidate [tap_candidates [lindex $entry 0]] {
      lappend options $candidate
      set driver [lindex $candidate 2]
      if {$driver ne "NULL"} {
        lappend objects [term_object $driver]
      }
    }
  }
  dict set options_of $port $options
}

# Setup slack of the candidates' drivers on the release. Setup in the shift
# mode, at a tenth of the functional clock, never lies below the functional
# figure, so the functional scenes suffice.
set choice_timed [time_layout choice {ss ff} $release/narthex_seq.def $::env(ECO_RELEASE_SPEF) [lsort -unique $objects]]

proc driver_slack {driver} {
  global choice_timed
  if {$driver eq "NULL"} {
    return 1e6
  }
  set slack [timed_slack $choice_timed [term_object $driver] max]
  return [expr {$slack eq "untimed" ? 1e6 : $slack}]
}

# Taps
# Each patch input reads the net with the most setup slack among the kept nets
# that carry its value and their copies behind buffers and inverters. A net is
# taken as it is when its slack reaches the threshold of its driver's flavour,
# since a tap costs its paths less than that. Otherwise the input reads the
# net with the most slack of all, and a complement through a spare inverter,
# which also keeps the patch's wire off the kept net.
set anchors [dict create]
set inverted_taps {}
set taps {}
set named {}
dict for {port kept} $candidates {
  set default [lindex $kept 0 0]
  set options {}
  foreach candidate [dict get $options_of $port] {
    lassign $candidate net inverted driver
    set flavour [driver_flavour $driver]
    lappend options [list [driver_slack $driver] $inverted $net $driver $flavour $eco_tap_slack($flavour)]
  }
  set direct {}
  foreach option [lsearch -all -inline -index 1 $options 0] {
    if {[lindex $option 0] >= [lindex $option 5]} {
      lappend direct $option
    }
  }
  set chosen [lindex [lsort -real -decreasing -index 0 $direct] 0]
  if {$chosen eq ""} {
    set chosen [lindex [lsort -real -decreasing -index 0 [lsort -integer -index 1 $options]] 0]
  }
  foreach option $options {
    if {[[lindex $option 2] getName] in $eco_tap_nets && ![lindex $option 1]} {
      set chosen $option
      lappend named [[lindex $option 2] getName]
    }
  }
  lassign $chosen slack inverted net driver flavour threshold
  if {$driver eq "NULL"} {
    set driver [lindex $kept 0 1]
  }
  dict set anchors $port [list $net $driver]
  if {$inverted} {
    lappend inverted_taps $port
  }
  lappend taps [list $port [$default getName] [format %.1f [driver_slack [source_of $default]]] [$net getName] \
    [expr {$inverted ? "complement" : "same"}] $flavour $threshold [format %.1f $slack] [llength $options] \
    [expr {[$net getName] in $named ? "named" : ""}]]
}
foreach name $eco_tap_nets {
  if {$name ni $named} {
    error "ECO_TAP_NETS names $name, which carries no patch input at its own polarity"
  }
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
set tap_loads {}
dict for {port value} $anchors {
  set net [lindex $value 0]
  lappend tap_loads [list $port $net [sinks_of $net]]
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
  lappend tap_loads [list clock $net $terms]
}

# Each tap on a logic net is also timed with its driver in the twin of
# another flavour, which has the same footprint, so that the drives are
# compared on the same wires: an RVT driver in LVT, and an LVT or SLVT driver
# in RVT, as the leakage recovery may leave it.
set twin_flavour {R L L R SL R}
set tap_objects {}
set tap_nets {}
set tap_swaps {}
set tap_length_before {}
foreach entry $tap_loads {
  lassign $entry port net terms
  set objects [lmap term $terms {term_object $term}]
  lappend tap_objects {*}$objects
  lappend tap_nets [$net getName]
  lappend tap_length_before [wire_length $net]
  set driver [driver_of $net]
  if {$port eq "clock" || $driver eq "NULL"} {
    continue
  }
  set flavour [driver_flavour $driver]
  set master [[$driver getInst] getMaster]
  regsub {_(R|L|SL)$} [$master getName] _[dict get $twin_flavour $flavour] twin
  if {$twin ne [$master getName] && [[ord::get_db] findMaster $twin] ne "NULL"} {
    lappend tap_swaps $port [list [[$driver getInst] getName] $twin] $objects
  }
}
set tap_objects [lsort -unique $tap_objects]

# Slack before, on the release's parasitics as sign-off extracts them
set endpoint_ports [dict create]
set endpoint_objects {}
dict for {port terms} $endpoints {
  set endpoint [lindex $terms 1]
  lappend endpoint_objects [term_object $endpoint]
  dict set endpoint_ports [term_name $endpoint] $port
}
set release_timed [time_layout release [dict keys $scenes] $release/narthex_seq.def $::env(ECO_RELEASE_SPEF) \
  [lsort -unique [concat $tap_objects $endpoint_objects]] $tap_nets $tap_swaps]
set endpoint_before [dict create]
dict for {port terms} $endpoints {
  set object [term_object [lindex $terms 1]]
  dict set endpoint_before $port [list [ps [timed_slack $release_timed $object max]] \
    [ps [timed_slack $release_timed $object min]]]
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

# The patch's own endpoints: the changed endpoints and the new registers
proc patch_terms {} {
  global endpoints used
  set terms {}
  dict for {port entry} $endpoints {
    lappend terms [lindex $entry 1]
  }
  foreach entry $used {
    if {[string match SDF* [lindex $entry 1]]} {
      lappend terms [find_iterm [lindex $entry 0] D]
    }
  }
  return $terms
}

proc time_patched {} {
  global work scenes tap_objects tap_nets tap_swaps patched_timed
  set objects [lsort -unique [concat $tap_objects [lmap term [patch_terms] {term_object $term}]]]
  set patched_timed [time_layout patched [dict keys $scenes] $work/extract.def $work/narthex_seq.spef $objects \
    $tap_nets $tap_swaps $work/paths]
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
  extract
  read_spef $work/narthex_seq.spef
  time_patched
  return $violations
}

set violations [route_touched]

proc patch_slacks {} {
  global patched_timed
  set rows {}
  foreach term [patch_terms] {
    set object [term_object $term]
    lappend rows [list [term_name $term] [ps [timed_slack $patched_timed $object max]] \
      [ps [timed_slack $patched_timed $object min]]]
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

# Figures by scene, each compared with its floor
set floors [list setup $eco_setup_floor hold $eco_hold_floor sram_read $sram_floor(read) sram_input $sram_floor(input)]
proc scene_table {timed} {
  global floors
  set table {}
  dict for {scene result} $timed {
    foreach check [dict keys $floors] {
      lappend table ${check}_$scene [dict get $result $check]
    }
  }
  return $table
}
set slack_before [scene_table $release_timed]
set slack_after [scene_table $patched_timed]

# A stopped run keeps this table too, since it measures what a tap costs.
set tap_lines [list "Taps as wired (release, after)"]
lappend tap_lines [format "  %-6s %-24s %-28s %-22s %-7s %7s %7s %7s %7s" input net driver cell flavour um um fF fF]
foreach entry $tap_loads length_before $tap_length_before {
  lassign $entry port net terms
  set driver [source_of $net]
  if {$driver eq "NULL"} {
    set names {- - -}
  } elseif {[string match *dbBTerm* $driver]} {
    set names [list [$driver getName] port L]
  } else {
    set master [[[$driver getInst] getMaster] getName]
    set names [list [[$driver getInst] getName] $master [driver_flavour $driver]]
  }
  lappend tap_lines [format "  %-6s %-24s %-28s %-22s %-7s %7.1f %7.1f %7s %7s" $port [$net getName] {*}$names \
    $length_before [wire_length $net] [dict get $release_timed ss caps [$net getName]] \
    [dict get $patched_timed ss caps [$net getName]]]
}
lappend tap_lines ""
lappend tap_lines "Slack through the taps at the tapped net's loads, ps (release, after, cost): setup at SS, setup and\
  hold the worst of the scenes, and the setup cost at SS with the driver in its twin (RVT in LVT, others in RVT)"
lappend tap_lines [format "  %-6s %-24s %5s  %7s %7s %6s  %7s %7s %6s  %7s %7s %6s  %6s" input net loads \
  ss ss cost setup setup cost hold hold cost twin]
proc cost {before after} {
  return [expr {"untimed" in [list $before $after] ? "-" : [format %.1f [expr {$before - $after}]]}]
}
foreach entry $tap_loads {
  lassign $entry port net terms
  set row [list $port [$net getName] [llength $terms]]
  foreach {side scene} {max ss max "" min ""} {
    set old [worst_through $release_timed $terms $side $scene]
    set new [worst_through $patched_timed $terms $side $scene]
    lappend row [ps $old] [ps $new] [cost $old $new]
  }
  set twin -
  if {[dict exists $release_timed ss swapped $port]} {
    set old [dict create ss [dict create slacks [dict get $release_timed ss swapped $port]]]
    set new [dict create ss [dict create slacks [dict get $patched_timed ss swapped $port]]]
    set twin [cost [worst_through $old $terms max] [worst_through $new $terms max]]
  }
  lappend row $twin
  lappend tap_lines [format "  %-6s %-24s %5d  %7s %7s %6s  %7s %7s %6s  %7s %7s %6s  %6s" {*}$row]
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
  regexp {^(setup|hold|sram_read|sram_input)_(.*)$} $key -> check scene
  set floor [dict get $floors $check]
  if {"untimed" in [list $value $after]} {
    error "$key is untimed"
  }
  if {$after < $floor && $after < $value} {
    lappend broken [list $key $check $scene $value $after $floor]
  }
}
if {[llength $broken] > 0} {
  set what {setup "worst setup slack" hold "worst hold slack" sram_read "worst setup slack of the SRAM reads"
    sram_input "worst setup slack at the SRAM inputs"}
  foreach entry $broken {
    lassign $entry key check scene value after floor
    file copy -force $work/paths/$scene/$check.rpt $work/stop_$key.rpt
    set file [open $work/stop_$key.rpt]
    set paths [read $file]
    close $file
    regexp {Startpoint: (\S+)} $paths -> start
    regexp {Endpoint: (\S+)} $paths -> end
    puts "ECO STOP: [dict get $what $check] of scene $scene would fall from $value to $after ps, below the floor of\
      $floor ps, on the path from $start to $end ($work/stop_$key.rpt)."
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
puts $report "Taps (patch input, kept net and its driver's setup slack, net read, polarity, its driver's flavour and\
  threshold, its slack, candidates, named in ECO_TAP_NETS)"
foreach entry $taps {
  puts $report [format "  %-6s %-28s %8s  %-28s %-10s %-2s %4s %8s %3d %s" {*}$entry]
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
puts $report "Worst slack by scene, ps, in one-corner sessions on sign-off's extraction (release, after, floor)"
foreach {key value} $slack_before {
  regexp {^(setup|hold|sram_read|sram_input)_} $key -> check
  puts $report [format "  %-20s %8s %8s %6s" $key $value [dict get $slack_after $key] [dict get $floors $check]]
}
puts $report ""
puts $report "Register picked as the mean clock arrival for the port budgets (release, after)"
dict for {scene result} $release_timed {
  dict for {clock pin} [dict get $result references] {
    puts $report [format "  %-9s %-9s %-44s %s" $scene $clock $pin \
      [dict get $patched_timed $scene references $clock]]
  }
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
