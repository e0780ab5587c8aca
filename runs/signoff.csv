name,figure,value
yotei_dmap,bench_cycles,15129
yotei_dmap,bench_payload_cycles,12000
yotei_dmap,bench_payload_words,12000
yotei_dmap,cell_area_um2,6339.98
yotei_dmap,core_area_um2,27850.1
yotei_dmap,die_area_um2,28219.3
yotei_dmap,excepted_endpoints,2582
yotei_dmap,exceptions,18
yotei_dmap,hold_slack_ns,0.007215
yotei_dmap,max_delays_ns,10.941
yotei_dmap,payload_words_per_cycle,1
yotei_dmap,period_ns,0.941
yotei_dmap,power_mw,25.4253
yotei_dmap,setup_slack_ns,0.01795
yotei_dmap,synth_cells,35632
yotei_dmap,timed_endpoints,80977
yotei_dmap,wire_length_um,369597
yotei_dmap_revision2,bench_cycles,15129
yotei_dmap_revision2,bench_payload_cycles,12000
yotei_dmap_revision2,bench_payload_words,12000
yotei_dmap_revision2,cell_area_um2,6294.08
yotei_dmap_revision2,core_area_um2,27850.1
yotei_dmap_revision2,die_area_um2,28219.3
yotei_dmap_revision2,excepted_endpoints,2580
yotei_dmap_revision2,exceptions,18
yotei_dmap_revision2,hold_slack_ns,0.007247
yotei_dmap_revision2,max_delays_ns,10.941
yotei_dmap_revision2,payload_words_per_cycle,1
yotei_dmap_revision2,period_ns,0.941
yotei_dmap_revision2,power_mw,25.3812
yotei_dmap_revision2,setup_slack_ns,0.015466
yotei_dmap_revision2,synth_cells,35637
yotei_dmap_revision2,timed_endpoints,80980
yotei_dmap_revision2,wire_length_um,373137
