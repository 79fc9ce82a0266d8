name,figure,value
afs_tile,bench_blank_work_cycles,89
afs_tile,bench_cycles,20958
afs_tile,bench_pixels_per_kilocycle,4000
afs_tile,cell_area_um2,1653.81
afs_tile,core_area_um2,2792.58
afs_tile,die_area_um2,2959.67
afs_tile,excepted_endpoints,0
afs_tile,exceptions,2
afs_tile,hold_slack_ns,0.008996
afs_tile,period_ns,0.909
afs_tile,power_mw,3.69405
afs_tile,setup_slack_ns,0.029427
afs_tile,synth_cells,9818
afs_tile,timed_endpoints,7448
afs_tile,wire_length_um,52376
afs_top,bench_blank_work_cycles,89
afs_top,bench_cycles,20958
afs_top,bench_pixels_per_kilocycle,4000
afs_top,cell_area_um2,5079.06
afs_top,core_area_um2,86564.2
afs_top,die_area_um2,90091.4
afs_top,excepted_endpoints,336
afs_top,exceptions,14
afs_top,hold_slack_ns,0.012625
afs_top,max_delays_ns,0.909
afs_top,period_ns,0.909
afs_top,power_mw,87.5573
afs_top,setup_slack_ns,0.029433
afs_top,synth_cells,21248
afs_top,timed_endpoints,24967
afs_top,wire_length_um,393874
