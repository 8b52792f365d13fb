name,figure,value
pool_slice-base,bench_cycles,36214
pool_slice-base,bench_first_pixel_ns,1762.6
pool_slice-base,bench_last_pixel_ns,32955.4
pool_slice-base,bench_pixel_rate,0.911
pool_slice-base,cell_area_um2,3299.61
pool_slice-base,core_area_um2,10150.3
pool_slice-base,die_area_um2,10629.9
pool_slice-base,excepted_endpoints,4
pool_slice-base,exceptions,4
pool_slice-base,hold_slack_ns,-0.006869
pool_slice-base,multicycles,21
pool_slice-base,period_ns,0.925
pool_slice-base,power_mw,65.2232
pool_slice-base,setup_slack_ns,-0.066279
pool_slice-base,synth_cells,18265
pool_slice-base,timed_endpoints,7516
pool_slice-base,wire_length_um,132229
resolve_engine-base,bench_cycles,36214
resolve_engine-base,bench_first_pixel_ns,1762.6
resolve_engine-base,bench_last_pixel_ns,32955.4
resolve_engine-base,bench_pixel_rate,0.911
resolve_engine-base,cell_area_um2,6876.69
resolve_engine-base,core_area_um2,15390.5
resolve_engine-base,die_area_um2,15944.9
resolve_engine-base,excepted_endpoints,8
resolve_engine-base,exceptions,4
resolve_engine-base,hold_slack_ns,-0.033522
resolve_engine-base,multicycles,21
resolve_engine-base,period_ns,0.925
resolve_engine-base,power_mw,32.0516
resolve_engine-base,setup_slack_ns,-0.005422
resolve_engine-base,synth_cells,39685
resolve_engine-base,timed_endpoints,30110
resolve_engine-base,wire_length_um,231765
