name,figure,value
clapboard,bench_dispatch_latency_max,4
clapboard,bench_lookups_per_clock,4
clapboard,cell_area_um2,11347.2
clapboard,core_area_um2,20849.8
clapboard,die_area_um2,22143.4
clapboard,excepted_endpoints,0
clapboard,exceptions,1
clapboard,hold_slack_ns,0.008218
clapboard,period_ns,1.111
clapboard,power_mw,76.2849
clapboard,setup_slack_ns,0.006411
clapboard,synth_cells,65978
clapboard,timed_endpoints,57009
clapboard,wire_length_um,889430
