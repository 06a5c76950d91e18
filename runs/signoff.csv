name,figure,value
scp_tile,bench_capsule_interval_cycles,4
scp_tile,bench_descriptor_interval_cycles,1
scp_tile,bench_hit_latency_cycles,6
scp_tile,cell_area_um2,4638.7
scp_tile,core_area_um2,7605.58
scp_tile,die_area_um2,7987
scp_tile,excepted_endpoints,0
scp_tile,exceptions,2
scp_tile,hold_slack_ns,0.001729
scp_tile,period_ns,1.0666
scp_tile,power_mw,7.06958
scp_tile,setup_slack_ns,0.016901
scp_tile,synth_cells,25822
scp_tile,timed_endpoints,22812
scp_tile,wire_length_um,221308
scp_top,bench_capsule_interval_cycles,4
scp_top,bench_workload_window_end_ns,9443.2
scp_top,bench_workload_window_start_ns,8869.7
scp_top,cell_area_um2,8286.56
scp_top,core_area_um2,132278
scp_top,die_area_um2,135000
scp_top,excepted_endpoints,451
scp_top,exceptions,18
scp_top,hold_slack_ns,0.005214
scp_top,max_delays_ns,1.0666
scp_top,multicycles,3
scp_top,period_ns,1.0666
scp_top,power_mw,98.4519
scp_top,setup_slack_ns,0.016863
scp_top,synth_cells,31792
scp_top,timed_endpoints,46416
scp_top,wire_length_um,1.23936e+06
