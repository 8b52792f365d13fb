name,figure,value
perentie_tbr-base,bench_cycles,36214
perentie_tbr-base,bench_first_pixel_ns,1762.6
perentie_tbr-base,bench_last_pixel_ns,32955.4
perentie_tbr-base,bench_pixel_rate,0.911
perentie_tbr-base,cell_area_um2,4209.63
perentie_tbr-base,core_area_um2,76647.7
perentie_tbr-base,die_area_um2,77916.3
perentie_tbr-base,excepted_endpoints,3188
perentie_tbr-base,exceptions,15
perentie_tbr-base,hold_slack_ns,0.008844
perentie_tbr-base,max_delays_ns,5.925
perentie_tbr-base,multicycles,21
perentie_tbr-base,period_ns,0.925
perentie_tbr-base,power_mw,302.214
perentie_tbr-base,setup_slack_ns,0.006258
perentie_tbr-base,synth_cells,16364
perentie_tbr-base,timed_endpoints,32272
perentie_tbr-base,wire_length_um,344586
perentie_tbr-final,bench_cycles,36214
perentie_tbr-final,bench_first_pixel_ns,1763.5
perentie_tbr-final,bench_last_pixel_ns,32955.4
perentie_tbr-final,bench_pixel_rate,0.911
perentie_tbr-final,cell_area_um2,3995.42
perentie_tbr-final,core_area_um2,76647.7
perentie_tbr-final,die_area_um2,77916.3
perentie_tbr-final,excepted_endpoints,2908
perentie_tbr-final,exceptions,15
perentie_tbr-final,hold_slack_ns,0.001579
perentie_tbr-final,max_delays_ns,5.925
perentie_tbr-final,multicycles,21
perentie_tbr-final,period_ns,0.925
perentie_tbr-final,power_mw,302.041
perentie_tbr-final,setup_slack_ns,0.013326
perentie_tbr-final,synth_cells,16301
perentie_tbr-final,timed_endpoints,31852
perentie_tbr-final,wire_length_um,347629
pool_slice-base,bench_cycles,36214
pool_slice-base,cell_area_um2,2974.8
pool_slice-base,core_area_um2,8994.99
pool_slice-base,die_area_um2,9458.1
pool_slice-base,excepted_endpoints,4
pool_slice-base,exceptions,3
pool_slice-base,hold_slack_ns,0.004109
pool_slice-base,multicycles,21
pool_slice-base,period_ns,0.925
pool_slice-base,power_mw,65.4438
pool_slice-base,setup_slack_ns,0.000501
pool_slice-base,synth_cells,17924
pool_slice-base,timed_endpoints,10055
pool_slice-base,wire_length_um,148613
pool_slice-final,bench_cycles,36214
pool_slice-final,cell_area_um2,3317.37
pool_slice-final,core_area_um2,8994.99
pool_slice-final,die_area_um2,9458.1
pool_slice-final,excepted_endpoints,4
pool_slice-final,exceptions,3
pool_slice-final,hold_slack_ns,0.007695
pool_slice-final,multicycles,21
pool_slice-final,period_ns,0.925
pool_slice-final,power_mw,65.4596
pool_slice-final,setup_slack_ns,0.02052
pool_slice-final,synth_cells,20922
pool_slice-final,timed_endpoints,10295
pool_slice-final,wire_length_um,145510
resolve_engine-base,bench_cycles,36214
resolve_engine-base,bench_first_pixel_ns,1762.6
resolve_engine-base,bench_last_pixel_ns,32955.4
resolve_engine-base,bench_pixel_rate,0.911
resolve_engine-base,cell_area_um2,6148.95
resolve_engine-base,core_area_um2,12543.5
resolve_engine-base,die_area_um2,13057.2
resolve_engine-base,excepted_endpoints,8
resolve_engine-base,exceptions,3
resolve_engine-base,hold_slack_ns,0.00866
resolve_engine-base,multicycles,21
resolve_engine-base,period_ns,0.925
resolve_engine-base,power_mw,31.1103
resolve_engine-base,setup_slack_ns,0.005809
resolve_engine-base,synth_cells,34340
resolve_engine-base,timed_endpoints,37773
resolve_engine-base,wire_length_um,221127
resolve_engine-final,bench_cycles,36214
resolve_engine-final,bench_first_pixel_ns,1763.5
resolve_engine-final,bench_last_pixel_ns,32955.4
resolve_engine-final,bench_pixel_rate,0.911
resolve_engine-final,cell_area_um2,6335.48
resolve_engine-final,core_area_um2,12543.5
resolve_engine-final,die_area_um2,13057.2
resolve_engine-final,excepted_endpoints,8
resolve_engine-final,exceptions,3
resolve_engine-final,hold_slack_ns,0.009441
resolve_engine-final,multicycles,21
resolve_engine-final,period_ns,0.925
resolve_engine-final,power_mw,31.8162
resolve_engine-final,setup_slack_ns,0.003548
resolve_engine-final,synth_cells,36035
resolve_engine-final,timed_endpoints,38414
resolve_engine-final,wire_length_um,228194
