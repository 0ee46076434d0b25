name,figure,value
lopperon_spu,bench_block_interval_cycles,128
lopperon_spu,bench_latency_cycles,144
lopperon_spu,cell_area_um2,8027.06
lopperon_spu,core_area_um2,34618.8
lopperon_spu,die_area_um2,36279.7
lopperon_spu,excepted_endpoints,88
lopperon_spu,exceptions,17
lopperon_spu,hold_slack_ns,0.00775
lopperon_spu,max_delays_ns,32.223
lopperon_spu,period_ns,0.741
lopperon_spu,power_mw,53.9306
lopperon_spu,setup_slack_ns,0.027631
lopperon_spu,synth_cells,39331
lopperon_spu,timed_endpoints,50178
lopperon_spu,wire_length_um,388206
lopperon_spu_1500,bench_block_interval_cycles,128
lopperon_spu_1500,bench_latency_cycles,144
lopperon_spu_1500,cell_area_um2,7758.11
lopperon_spu_1500,core_area_um2,34618.8
lopperon_spu_1500,die_area_um2,36279.7
lopperon_spu_1500,excepted_endpoints,92
lopperon_spu_1500,exceptions,19
lopperon_spu_1500,hold_slack_ns,0.005305
lopperon_spu_1500,max_delays_ns,31.998
lopperon_spu_1500,period_ns,0.666
lopperon_spu_1500,power_mw,58.7881
lopperon_spu_1500,setup_slack_ns,0.010624
lopperon_spu_1500,synth_cells,39554
lopperon_spu_1500,timed_endpoints,50194
lopperon_spu_1500,wire_length_um,392282
lopperon_spu_eco1,bench_block_interval_cycles,128
lopperon_spu_eco1,bench_latency_cycles,144
lopperon_spu_eco1,cell_area_um2,8031.35
lopperon_spu_eco1,core_area_um2,34618.8
lopperon_spu_eco1,die_area_um2,36279.7
lopperon_spu_eco1,excepted_endpoints,92
lopperon_spu_eco1,exceptions,19
lopperon_spu_eco1,hold_slack_ns,0.00775
lopperon_spu_eco1,max_delays_ns,32.223
lopperon_spu_eco1,period_ns,0.741
lopperon_spu_eco1,power_mw,53.9355
lopperon_spu_eco1,setup_slack_ns,0.017206
lopperon_spu_eco1,synth_cells,39288
lopperon_spu_eco1,timed_endpoints,50194
lopperon_spu_eco1,wire_length_um,389063
lopperon_spu_eco2,bench_block_interval_cycles,128
lopperon_spu_eco2,bench_latency_cycles,144
lopperon_spu_eco2,cell_area_um2,7789.38
lopperon_spu_eco2,core_area_um2,34618.8
lopperon_spu_eco2,die_area_um2,36279.7
lopperon_spu_eco2,excepted_endpoints,92
lopperon_spu_eco2,exceptions,19
lopperon_spu_eco2,hold_slack_ns,0.008198
lopperon_spu_eco2,max_delays_ns,32.223
lopperon_spu_eco2,period_ns,0.741
lopperon_spu_eco2,power_mw,52.7699
lopperon_spu_eco2,setup_slack_ns,0.00256
lopperon_spu_eco2,synth_cells,39095
lopperon_spu_eco2,timed_endpoints,50194
lopperon_spu_eco2,wire_length_um,388749
lopperon_spu_l8,bench_block_interval_cycles,256
lopperon_spu_l8,bench_latency_cycles,272
lopperon_spu_l8,cell_area_um2,5601.17
lopperon_spu_l8,core_area_um2,32677.9
lopperon_spu_l8,die_area_um2,34292.2
lopperon_spu_l8,excepted_endpoints,92
lopperon_spu_l8,exceptions,19
lopperon_spu_l8,hold_slack_ns,0.008257
lopperon_spu_l8,max_delays_ns,32.223
lopperon_spu_l8,period_ns,0.741
lopperon_spu_l8,power_mw,42.0888
lopperon_spu_l8,setup_slack_ns,0.034182
lopperon_spu_l8,synth_cells,27298
lopperon_spu_l8,timed_endpoints,38908
lopperon_spu_l8,wire_length_um,365620
lopperon_spu_r12,bench_block_interval_cycles,128
lopperon_spu_r12,bench_latency_cycles,144
lopperon_spu_r12,cell_area_um2,7739.97
lopperon_spu_r12,core_area_um2,34618.8
lopperon_spu_r12,die_area_um2,36279.7
lopperon_spu_r12,excepted_endpoints,92
lopperon_spu_r12,exceptions,19
lopperon_spu_r12,hold_slack_ns,0.008198
lopperon_spu_r12,max_delays_ns,32.223
lopperon_spu_r12,period_ns,0.741
lopperon_spu_r12,power_mw,52.7687
lopperon_spu_r12,setup_slack_ns,0.012927
lopperon_spu_r12,synth_cells,39288
lopperon_spu_r12,timed_endpoints,50194
lopperon_spu_r12,wire_length_um,388356
lopperon_spu_spare,bench_block_interval_cycles,128
lopperon_spu_spare,bench_latency_cycles,144
lopperon_spu_spare,cell_area_um2,7789.38
lopperon_spu_spare,core_area_um2,34618.8
lopperon_spu_spare,die_area_um2,36279.7
lopperon_spu_spare,excepted_endpoints,92
lopperon_spu_spare,exceptions,19
lopperon_spu_spare,hold_slack_ns,0.008198
lopperon_spu_spare,max_delays_ns,32.223
lopperon_spu_spare,period_ns,0.741
lopperon_spu_spare,power_mw,52.7699
lopperon_spu_spare,setup_slack_ns,0.012927
lopperon_spu_spare,synth_cells,39288
lopperon_spu_spare,timed_endpoints,50194
lopperon_spu_spare,wire_length_um,388688
