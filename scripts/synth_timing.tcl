# Setup timing of the synthesized netlist at the slow corner, before placement

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach library $env(SLOW_LIBS) {
  read_liberty $library
}
read_verilog $env(NETLIST)
link_design narthex_seq
read_sdc $env(SDC)

# Clocks are ideal and nets carry pin loads only, so these are optimistic.
set report $env(REPORT)
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
