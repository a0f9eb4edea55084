# Synthesis of narthex_seq at the slow corner
lassign $argv out_dir threads sdc_file
set sources [lrange $argv 3 end]
set_thread_count $threads

# libraries as the Makefile lists them, LVT first and the macros last
foreach library $env(SLOW_LIBS) {
  read_liberty $library
}

# wires as the router will see them
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells kept out of the netlist. The scan swap takes only DFFHQNx1 to DFFHQNx3,
# so the other flops and the latches stay out. The delay cells are kept for
# hold repair, and the platform bars the smallest (xp) cells to ease routing.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
  HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# The AOI and OAI gates are allowed back in their xp sizes, the only sizes that
# most of them have. The flops have only QN, and without inverting gates of
# these shapes the logic reads almost every register through an inverter.
unset_dont_use {AOI*xp*_ASAP7_75t_* OAI*xp*_ASAP7_75t_*}

read_rtl -top narthex_seq {*}$sources

# Logic is optimised across the module borders and then grouped back into the
# modules, so that every cell name begins with its unit.
set_keep_hierarchy -all -across

# registers as written, so that each one pairs with the RTL by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leakage counts in the choice between the twins of a cell in RVT, LVT and
# SLVT: an SLVT cell leaks about seven times its LVT twin at the slow corner,
# so upsizing in LVT mostly costs less than a faster flavour.
set_layout_estimate -figures {leak_price 1.0}

read_sdc -read_dir /opt/signoff $sdc_file
synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt

# cells and area by unit, macros apart
foreach cell [get_cells *] {
  set unit top
  regexp {^([^./]+)[./]} [get_full_name $cell] -> unit
  if {[get_property $cell is_macro]} {
    set unit macros
  }
  if {![info exists cells($unit)]} {
    set cells($unit) 0
    set area($unit) 0.0
  }
  incr cells($unit)
  set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}
set report [open $out_dir/units.rpt w]
puts $report [format "%-24s %8s %10s" unit cells um2]
foreach unit [lsort [array names cells]] {
  puts $report [format "%-24s %8d %10.1f" $unit $cells($unit) $area($unit)]
}
close $report

write_netlist -flat -paths $out_dir/narthex_seq.v
