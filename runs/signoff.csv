name,figure,value
ctx_bank,bench_bank_frame_cycles,66
ctx_bank,bench_frame_cycles,109.58
ctx_bank,bench_grant_latency_cycles,2
ctx_bank,bench_staging_latency_cycles,4
ctx_bank,cell_area_um2,2685.72
ctx_bank,core_area_um2,14951.7
ctx_bank,die_area_um2,15594
ctx_bank,excepted_endpoints,0
ctx_bank,exceptions,2
ctx_bank,hold_slack_ns,0.005368
ctx_bank,period_ns,1
ctx_bank,power_mw,41.4051
ctx_bank,setup_slack_ns,0.133833
ctx_bank,synth_cells,15778
ctx_bank,timed_endpoints,17668
ctx_bank,wire_length_um,131685
lane_ingress,bench_bank_frame_cycles,66
lane_ingress,bench_frame_cycles,109.58
lane_ingress,bench_grant_latency_cycles,2
lane_ingress,bench_staging_latency_cycles,4
lane_ingress,cell_area_um2,4028.89
lane_ingress,core_area_um2,12826.7
lane_ingress,die_area_um2,13398.3
lane_ingress,excepted_endpoints,0
lane_ingress,exceptions,2
lane_ingress,hold_slack_ns,0.005796
lane_ingress,period_ns,1
lane_ingress,power_mw,64.199
lane_ingress,setup_slack_ns,0.011546
lane_ingress,synth_cells,21479
lane_ingress,timed_endpoints,26182
lane_ingress,wire_length_um,268135
sas_rx,bench_bank_frame_cycles,66
sas_rx,bench_frame_cycles,109.58
sas_rx,bench_grant_latency_cycles,2
sas_rx,bench_staging_latency_cycles,4
sas_rx,cell_area_um2,5599.54
sas_rx,core_area_um2,92643.8
sas_rx,die_area_um2,96960.2
sas_rx,excepted_endpoints,0
sas_rx,exceptions,2
sas_rx,hold_slack_ns,-0.023143
sas_rx,period_ns,1
sas_rx,power_mw,243.004
sas_rx,setup_slack_ns,-0.184538
sas_rx,synth_cells,21762
sas_rx,timed_endpoints,30206
sas_rx,wire_length_um,750949
