# Narthex-SEQ functional mode of the 850 MHz grade (times in ps, loads in fF)

# clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# After the tree is built the flow sets clock_tree_built and reads this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan is idle in functional mode, so the scan enable and test mode are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their delays are derated by 10%.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# port budgets, counted from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# descriptors
set_input_delay {*}$core_outside -max 530 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 530 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# completion queue
set_output_delay {*}$core_outside -max 530 [get_ports {cq_valid cq_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {cq_valid cq_data[*]}]
set_input_delay {*}$core_outside -max 530 [get_ports cq_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cq_ready]

# engine ports
set_output_delay {*}$core_outside -max 470 [get_ports {eng_*_valid eng_*_context[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {eng_*_valid eng_*_context[*]}]
set_input_delay {*}$core_outside -max 470 [get_ports eng_*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports eng_*_ready]

# engine completions
set_input_delay {*}$core_outside -max 590 [get_ports {cpl_*_valid cpl_*_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cpl_*_valid cpl_*_data[*]}]
set_output_delay {*}$core_outside -max 590 [get_ports cpl_*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cpl_*_ready]

# register ring
set_input_delay {*}$ring_outside -max 2500 [get_ports {cfg_in_valid cfg_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {cfg_in_valid cfg_in_data[*]}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {cfg_out_valid cfg_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {cfg_out_valid cfg_out_data[*]}]

# The detector and the LDPC cluster time the LLR bus against our clock pin.
set_input_delay -clock core_clk -max 470 [get_ports {llr_in_valid llr_in_data[*]}]
set_input_delay -clock core_clk -min 0 [get_ports {llr_in_valid llr_in_data[*]}]
set_output_delay -clock core_clk -max 470 [get_ports {llr_out_valid llr_out_data[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {llr_out_valid llr_out_data[*]}]

# Scan ports carry no data in this mode, and half a period keeps the first and
# last flop of each chain near its pin. Chains 0 to 14 are in the core and chain
# 15 is in the ring node.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 588 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 588 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# The timebase and the resets are asynchronous. Their input delays only give the
# timer a start, and the set_max_delay bounds below replace the setup checks.
set_input_delay 0 -clock core_clk [get_ports {time_gray[*] core_rst_n}]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# The timebase bits change at most every second core cycle and each goes through
# its own two-flop synchronizer. One core period bounds the skew between bits, so
# every sampled value is the old count or the new one.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {time_gray[*]}]
# No hold check on the asynchronous timebase, which the synchronizers absorb.
set_false_path -hold -from [get_ports {time_gray[*]}]

# Both resets enter two-flop synchronizers on their own clocks, and each is
# bounded by the period of that clock.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on the asynchronous resets, which the synchronizers absorb.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# The core and the ring node talk through a four-phase handshake. Levels cross
# into two-flop synchronizers and the held data are sampled only after the
# synchronized control, which takes at least one more core cycle. One core period
# therefore bounds every crossing path in both directions.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check across the asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
