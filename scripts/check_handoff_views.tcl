# Hand-off abstract with either one Liberty model or the pin order, read back against each other

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/config.tcl
set views $::env(VIEWS)

read_lef $tech_lef
read_lef $views/narthex_seq.lef

# Signal pins of the abstract, with their shapes
set master [[ord::get_db] findMaster narthex_seq]
if {$master eq "NULL"} {
  puts "FAIL the abstract has no macro narthex_seq"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set shapes [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set shapes [$mterm getName] {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
set lef_pins [lsort [dict keys $shapes]]
puts "abstract: [format %.3f $width] x [format %.3f $height] um, [llength $lef_pins] signal pins"

# A model must have exactly the pins of the abstract. The models of the other
# modes and corners are read in sessions of their own, or the timer would take
# them for corners of this one.
if {[info exists ::env(CASE)]} {
  set case $::env(CASE)
  read_liberty $views/narthex_seq_$case.lib
  # The timer lists a bus as well as its bits, and only the bits are pins.
  set names [lmap port [get_lib_pins narthex_seq_$case/narthex_seq/*] {get_name $port}]
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
      dict set buses $bus 1
    }
  }
  set lib_pins [lsort [lmap name $names {expr {[dict exists $buses $name] ? [continue] : $name}}]]
  if {$lib_pins ne $lef_pins} {
    puts "FAIL narthex_seq_$case.lib has [llength $lib_pins] pins, the abstract [llength $lef_pins], and they differ"
    exit 1
  }
  puts "narthex_seq_$case.lib: [llength $lib_pins] pins, as the abstract"
  exit
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Every signal pin stands once in the pin order, on its side and layer, at a
# point inside its shape
set listed [dict create]
foreach side {north south east west} {
  set handle [open $views/pins_$side.csv]
  set rows [lrange [split [string trim [read $handle]] "\n"] 1 end]
  close $handle
  set expected 1
  foreach row $rows {
    lassign [split $row ,] order name layer x y
    if {$order != $expected} {
      fail "pins_$side.csv: row $expected is numbered $order"
    }
    incr expected
    if {![dict exists $shapes $name]} {
      fail "pins_$side.csv: $name is no pin of the abstract"
      continue
    }
    if {[dict exists $listed $name]} {
      fail "$name is listed twice"
    }
    dict set listed $name [list $side $x $y]
    set inside 0
    foreach shape [dict get $shapes $name] {
      lassign $shape shape_layer x_min y_min x_max y_max
      if {$shape_layer eq $layer && $x >= $x_min - 0.001 && $x <= $x_max + 0.001 \
          && $y >= $y_min - 0.001 && $y <= $y_max + 0.001} {
        set inside 1
      }
    }
    if {!$inside} {
      fail "pins_$side.csv: $name on $layer at ($x, $y) is outside its shape in the abstract"
    }
    set distance [dict get [list north [expr {$height - $y}] south $y east [expr {$width - $x}] west $x] $side]
    if {$distance > 1.0} {
      fail "pins_$side.csv: $name is $distance um from the $side edge"
    }
  }
  puts "pins_$side.csv: [llength $rows] pins"
}
foreach name $lef_pins {
  if {![dict exists $listed $name]} {
    fail "$name is missing from the pin order"
  }
}

# The LLR bus crosses straight from north to south, bit by bit
set llr_bits 0
dict for {name place} $listed {
  if {![regexp {^llr_in_(.*)$} $name -> bit]} {
    continue
  }
  incr llr_bits
  lassign $place side x
  if {$side ne "north"} {
    fail "$name is on the $side side"
  }
  if {![dict exists $listed llr_out_$bit]} {
    fail "llr_out_$bit is missing"
    continue
  }
  lassign [dict get $listed llr_out_$bit] out_side out_x
  if {$out_side ne "south" || abs($out_x - $x) > 0.001} {
    fail "llr_out_$bit is on the $out_side side at x $out_x, llr_in_$bit at x $x"
  }
}
puts "LLR bus: $llr_bits bits checked from north to south"

if {$failures > 0} {
  puts "$failures failures"
  exit 1
}
