name,figure,value
rss,bench_descriptors_per_cycle,2
rss,bench_dispatch_latency,5
rss,cell_area_um2,10238.5
rss,core_area_um2,28226.3
rss,die_area_um2,29002
rss,excepted_endpoints,360
rss,exceptions,14
rss,hold_slack_ns,0.004893
rss,max_delays_ns,1.12
rss,period_ns,1.12
rss,power_mw,152.708
rss,setup_slack_ns,0.06599
rss,synth_cells,62000
rss,timed_endpoints,59167
rss,wire_length_um,492934
