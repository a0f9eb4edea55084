name,figure,value
narthex_seq,bench_jobs_per_kcycle,1000
narthex_seq,bench_llr_latency,3
narthex_seq,bench_release_latency_max,10
narthex_seq,cell_area_um2,10017.9
narthex_seq,core_area_um2,48861.1
narthex_seq,die_area_um2,49030.2
narthex_seq,excepted_endpoints,10726
narthex_seq,exceptions,21
narthex_seq,hold_slack_ns,0.010934
narthex_seq,max_delays_ns,6.176
narthex_seq,period_ns,1.176
narthex_seq,power_mw,113.734
narthex_seq,setup_slack_ns,0.055212
narthex_seq,synth_cells,64015
narthex_seq,timed_endpoints,51032
narthex_seq,wire_length_um,788526
narthex_seq-rehearsal,bench_jobs_per_kcycle,1000
narthex_seq-rehearsal,bench_llr_latency,3
narthex_seq-rehearsal,bench_release_latency_max,10
narthex_seq-rehearsal,cell_area_um2,10017.9
narthex_seq-rehearsal,core_area_um2,48861.1
narthex_seq-rehearsal,die_area_um2,49030.2
narthex_seq-rehearsal,excepted_endpoints,10728
narthex_seq-rehearsal,exceptions,21
narthex_seq-rehearsal,hold_slack_ns,0.010924
narthex_seq-rehearsal,max_delays_ns,6.176
narthex_seq-rehearsal,period_ns,1.176
narthex_seq-rehearsal,power_mw,113.74
narthex_seq-rehearsal,setup_slack_ns,0.05548
narthex_seq-rehearsal,synth_cells,63559
narthex_seq-rehearsal,timed_endpoints,51036
narthex_seq-rehearsal,wire_length_um,788941
