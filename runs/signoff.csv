name,figure,value
brx,bench_cycles,10875
brx,bench_merge_load_pct,85.11
brx,bench_read_to_egress_cycles,10
brx,bench_release_to_egress_cycles,16
brx,cell_area_um2,607693
brx,core_area_um2,8.0878e+06
brx,die_area_um2,8.259e+06
brx,excepted_endpoints,315
brx,exceptions,22
brx,hold_slack_ns,0.081411
brx,max_delays_ns,94.5106
brx,period_ns,8.5106
brx,power_mw,127.062
brx,setup_slack_ns,0.088058
brx,synth_cells,17570
brx,timed_endpoints,22670
brx,wire_length_um,3.74636e+06
brx_carrier,bench_cycles,10875
brx_carrier,bench_merge_load_pct,85.11
brx_carrier,bench_read_to_egress_cycles,10
brx_carrier,bench_release_to_egress_cycles,16
brx_carrier,cell_area_um2,405419
brx_carrier,core_area_um2,958112
brx_carrier,die_area_um2,969285
brx_carrier,excepted_endpoints,156
brx_carrier,exceptions,20
brx_carrier,hold_slack_ns,0.057321
brx_carrier,max_delays_ns,34
brx_carrier,period_ns,8.5106
brx_carrier,power_mw,23.171
brx_carrier,setup_slack_ns,0.578789
brx_carrier,synth_cells,15793
brx_carrier,timed_endpoints,15083
brx_carrier,wire_length_um,1.1666e+06
