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
