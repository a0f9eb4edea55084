# Margins that the metal-only ECO stage and the leakage recovery share

# Metal-only ECO floor and tap costs
# The costliest tap measured took 75.5 ps from the paths through an LVT BUFx2
# (rebuffer6585, release 1.2 rehearsal). At RVT drive the same wire costs more
# by the kit's load slopes at the slow corner, 3.20 against 2.54 ps/fF.
set eco_setup_floor 10
set tap_cost(L) 75.5
set tap_cost(SL) 75.5
set tap_cost(R) [expr {75.5 * 3.20 / 2.54}]

# SRAM allowance
# The macros have a typical view only, timed at the slow corner with a 10% late
# derate, while the kit's cells slow by about 1.42 from TT to SS. A slow macro
# can so take about 0.32 of each of its own arcs more than is timed: of the
# clock-to-output delay on reads, of the setup time on inputs.
set sram_allowance_share 0.32

proc sram_arc_max {file timing_type groups} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set worst 0.0
  foreach block [lrange [split [string map {"timing()" \x01 "timing ()" \x01} $text] \x01] 1 end] {
    if {![regexp "timing_type\\s*:\\s*$timing_type\\s*;" $block]} {
      continue
    }
    foreach group $groups {
      set start [string first $group $block]
      if {$start < 0} {
        continue
      }
      set start [string first "values" $block $start]
      set open [string first "(" $block $start]
      set close [string first ")" $block $open]
      foreach value [regexp -all -inline {[0-9]+\.?[0-9]*} [string range $block $open $close]] {
        set worst [expr {max($worst, $value)}]
      }
    }
  }
  if {$worst <= 0} {
    error "sram_arc_max: no $timing_type arc ($groups) in $file"
  }
  return $worst
}

# Allowance by direction in ps, the largest over the macros, rounded up
proc sram_allowance {direction} {
  global lib_dir macro_masters sram_allowance_share
  set worst 0.0
  foreach master $macro_masters {
    if {$direction eq "read"} {
      set arc [sram_arc_max $lib_dir/$master.lib rising_edge {cell_rise cell_fall}]
    } else {
      set arc [sram_arc_max $lib_dir/$master.lib setup_rising {rise_constraint fall_constraint}]
    }
    set worst [expr {max($worst, $arc)}]
  }
  return [expr {int(ceil($sram_allowance_share * $worst * 1000.0 - 1e-9))}]
}

# The metal-only stage's setup floor on a path that starts (read) or ends
# (input) at an SRAM, and the slack that the recovery leaves such a path
# through a cell of each flavour: that floor plus the costliest tap there
set sram_floor(read) [expr {$eco_setup_floor + [sram_allowance read]}]
set sram_floor(input) [expr {$eco_setup_floor + [sram_allowance input]}]
foreach direction {read input} {
  foreach flavour {L SL R} {
    set sram_keep($direction,$flavour) [expr {$sram_floor($direction) + int(ceil($tap_cost($flavour)))}]
  }
}

# A net is read as it is by the metal-only stage only with this much setup
# slack behind its driver, so that the costliest tap at that drive still
# leaves the floor (100 - 75.5 and 106 - 95.1 ps)
set eco_tap_slack(L) 100
set eco_tap_slack(SL) 100
set eco_tap_slack(R) 106
