name,figure,value
sss_tile,bench_ingest_cycles,2048
sss_tile,bench_map_period_cycles,4367
sss_tile,bench_site_latency_cycles,2437
sss_tile,cell_area_um2,532755
sss_tile,core_area_um2,802908
sss_tile,die_area_um2,823738
sss_tile,excepted_endpoints,0
sss_tile,exceptions,4
sss_tile,hold_slack_ns,0.080463
sss_tile,period_ns,8
sss_tile,power_mw,23.2416
sss_tile,setup_slack_ns,0.119226
sss_tile,synth_cells,23808
sss_tile,timed_endpoints,19144
sss_tile,wire_length_um,1.47921e+06
sss_top,bench_ingest_cycles,2048
sss_top,bench_map_period_cycles,4367
sss_top,bench_site_latency_cycles,2437
sss_top,cell_area_um2,423688
sss_top,core_area_um2,6.2331e+06
sss_top,die_area_um2,6.31389e+06
sss_top,excepted_endpoints,0
sss_top,exceptions,4
sss_top,hold_slack_ns,0.024017
sss_top,period_ns,8
sss_top,power_mw,123.1
sss_top,setup_slack_ns,0.116765
sss_top,synth_cells,17840
sss_top,timed_endpoints,14042
sss_top,wire_length_um,2.83202e+06
sss_top_eco3,bench_ingest_cycles,2048
sss_top_eco3,bench_map_period_cycles,4367
sss_top_eco3,bench_site_latency_cycles,2437
sss_top_eco3,cell_area_um2,429909
sss_top_eco3,core_area_um2,6.2331e+06
sss_top_eco3,die_area_um2,6.31389e+06
sss_top_eco3,excepted_endpoints,0
sss_top_eco3,exceptions,4
sss_top_eco3,hold_slack_ns,0.055122
sss_top_eco3,period_ns,8
sss_top_eco3,power_mw,155.624
sss_top_eco3,setup_slack_ns,0.211327
sss_top_eco3,synth_cells,17840
sss_top_eco3,timed_endpoints,14004
sss_top_eco3,wire_length_um,2.63351e+06
