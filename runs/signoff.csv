name,figure,value
brx,bench_cycles,10875
brx,bench_merge_load_pct,85.11
brx,bench_read_to_egress_cycles,10
brx,bench_release_to_egress_cycles,16
brx,cell_area_um2,615624
brx,core_area_um2,8.0878e+06
brx,die_area_um2,8.259e+06
brx,excepted_endpoints,314
brx,exceptions,22
brx,hold_slack_ns,0.065419
brx,max_delays_ns,94.5106
brx,period_ns,8.5106
brx,power_mw,127.257
brx,setup_slack_ns,0.075229
brx,synth_cells,17570
brx,timed_endpoints,22668
brx,wire_length_um,3.8281e+06
brx-compact,bench_cycles,10889
brx-compact,bench_merge_load_pct,85.11
brx-compact,bench_read_to_egress_cycles,10
brx-compact,bench_release_to_egress_cycles,16
brx-compact,cell_area_um2,609520
brx-compact,core_area_um2,7.38251e+06
brx-compact,die_area_um2,7.54613e+06
brx-compact,excepted_endpoints,315
brx-compact,exceptions,22
brx-compact,hold_slack_ns,0.091473
brx-compact,max_delays_ns,94.5106
brx-compact,period_ns,8.5106
brx-compact,power_mw,126.829
brx-compact,setup_slack_ns,0.128026
brx-compact,synth_cells,17306
brx-compact,timed_endpoints,22674
brx-compact,wire_length_um,3.8924e+06
brx-rev2,bench_cycles,10896
brx-rev2,bench_merge_load_pct,85.11
brx-rev2,bench_read_to_egress_cycles,10
brx-rev2,bench_release_to_egress_cycles,16
brx-rev2,cell_area_um2,615624
brx-rev2,core_area_um2,8.0878e+06
brx-rev2,die_area_um2,8.259e+06
brx-rev2,excepted_endpoints,314
brx-rev2,exceptions,22
brx-rev2,hold_slack_ns,0.065407
brx-rev2,max_delays_ns,94.5106
brx-rev2,period_ns,8.5106
brx-rev2,power_mw,127.233
brx-rev2,setup_slack_ns,0.075161
brx-rev2,synth_cells,17406
brx-rev2,timed_endpoints,22673
brx-rev2,wire_length_um,3.83176e+06
brx_carrier,bench_cycles,10875
brx_carrier,bench_merge_load_pct,85.11
brx_carrier,bench_read_to_egress_cycles,10
brx_carrier,bench_release_to_egress_cycles,16
brx_carrier,cell_area_um2,410131
brx_carrier,core_area_um2,958112
brx_carrier,die_area_um2,969285
brx_carrier,excepted_endpoints,182
brx_carrier,exceptions,20
brx_carrier,hold_slack_ns,0.082729
brx_carrier,max_delays_ns,34
brx_carrier,period_ns,8.5106
brx_carrier,power_mw,23.146
brx_carrier,setup_slack_ns,1.06157
brx_carrier,synth_cells,15793
brx_carrier,timed_endpoints,15096
brx_carrier,wire_length_um,1.17371e+06
brx_carrier-compact,bench_cycles,10889
brx_carrier-compact,bench_merge_load_pct,85.11
brx_carrier-compact,bench_read_to_egress_cycles,10
brx_carrier-compact,bench_release_to_egress_cycles,16
brx_carrier-compact,cell_area_um2,410862
brx_carrier-compact,core_area_um2,958402
brx_carrier-compact,die_area_um2,969811
brx_carrier-compact,excepted_endpoints,203
brx_carrier-compact,exceptions,20
brx_carrier-compact,hold_slack_ns,0.05552
brx_carrier-compact,max_delays_ns,34
brx_carrier-compact,period_ns,8.5106
brx_carrier-compact,power_mw,23.1595
brx_carrier-compact,setup_slack_ns,0.911827
brx_carrier-compact,synth_cells,15692
brx_carrier-compact,timed_endpoints,15077
brx_carrier-compact,wire_length_um,1.21128e+06
