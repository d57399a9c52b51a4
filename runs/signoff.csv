name,figure,value
sss_tile,bench_ingest_cycles,2048
sss_tile,bench_map_period_cycles,4367
sss_tile,bench_site_latency_cycles,2437
sss_tile,cell_area_um2,487154
sss_tile,core_area_um2,802908
sss_tile,die_area_um2,823738
sss_tile,excepted_endpoints,0
sss_tile,exceptions,4
sss_tile,hold_slack_ns,0.067652
sss_tile,period_ns,8.695
sss_tile,power_mw,27.706
sss_tile,setup_slack_ns,0.045963
sss_tile,synth_cells,22513
sss_tile,timed_endpoints,17436
sss_tile,wire_length_um,1.31238e+06
sss_tile_eco2,bench_ingest_cycles,2048
sss_tile_eco2,bench_map_period_cycles,4367
sss_tile_eco2,bench_site_latency_cycles,2437
sss_tile_eco2,cell_area_um2,487426
sss_tile_eco2,core_area_um2,802908
sss_tile_eco2,die_area_um2,823738
sss_tile_eco2,excepted_endpoints,0
sss_tile_eco2,exceptions,4
sss_tile_eco2,hold_slack_ns,0.035511
sss_tile_eco2,period_ns,8.695
sss_tile_eco2,power_mw,28.285
sss_tile_eco2,setup_slack_ns,0.017229
sss_tile_eco2,synth_cells,22513
sss_tile_eco2,timed_endpoints,17442
sss_tile_eco2,wire_length_um,1.31302e+06
sss_top,bench_ingest_cycles,2048
sss_top,bench_map_period_cycles,4367
sss_top,bench_site_latency_cycles,2437
sss_top,cell_area_um2,400861
sss_top,core_area_um2,6.2331e+06
sss_top,die_area_um2,6.31389e+06
sss_top,excepted_endpoints,0
sss_top,exceptions,4
sss_top,hold_slack_ns,0.146867
sss_top,period_ns,8.695
sss_top,power_mw,138.845
sss_top,setup_slack_ns,0.102402
sss_top,synth_cells,17850
sss_top,timed_endpoints,13716
sss_top,wire_length_um,2.62401e+06
sss_top_eco1,bench_ingest_cycles,2048
sss_top_eco1,bench_map_period_cycles,4367
sss_top_eco1,bench_site_latency_cycles,2437
sss_top_eco1,cell_area_um2,402367
sss_top_eco1,core_area_um2,6.2331e+06
sss_top_eco1,die_area_um2,6.31389e+06
sss_top_eco1,excepted_endpoints,0
sss_top_eco1,exceptions,4
sss_top_eco1,hold_slack_ns,0.149885
sss_top_eco1,period_ns,8.695
sss_top_eco1,power_mw,138.873
sss_top_eco1,setup_slack_ns,0.189319
sss_top_eco1,synth_cells,17887
sss_top_eco1,timed_endpoints,13752
sss_top_eco1,wire_length_um,2.65036e+06
sss_top_eco2,bench_ingest_cycles,2048
sss_top_eco2,bench_map_period_cycles,4367
sss_top_eco2,bench_site_latency_cycles,2437
sss_top_eco2,cell_area_um2,402467
sss_top_eco2,core_area_um2,6.2331e+06
sss_top_eco2,die_area_um2,6.31389e+06
sss_top_eco2,excepted_endpoints,0
sss_top_eco2,exceptions,4
sss_top_eco2,hold_slack_ns,0.075905
sss_top_eco2,period_ns,8.695
sss_top_eco2,power_mw,141.506
sss_top_eco2,setup_slack_ns,0.048913
sss_top_eco2,synth_cells,17887
sss_top_eco2,timed_endpoints,13752
sss_top_eco2,wire_length_um,2.64864e+06
