name,figure,value
xpc_tile,bench_element_msps,122.91
xpc_tile,bench_latency_cycles,19
xpc_tile,cell_area_um2,5037.29
xpc_tile,core_area_um2,6989.07
xpc_tile,die_area_um2,7221.42
xpc_tile,excepted_endpoints,0
xpc_tile,exceptions,2
xpc_tile,hold_slack_ns,0.005488
xpc_tile,period_ns,0.904
xpc_tile,power_mw,7.77457
xpc_tile,setup_slack_ns,0.001567
xpc_tile,synth_cells,28315
xpc_tile,timed_endpoints,15034
xpc_tile,wire_length_um,133768
xpc_top,bench_element_msps,122.91
xpc_top,bench_latency_cycles,19
xpc_top,cell_area_um2,10213.8
xpc_top,core_area_um2,134367
xpc_top,die_area_um2,137750
xpc_top,excepted_endpoints,0
xpc_top,exceptions,2
xpc_top,hold_slack_ns,0.005309
xpc_top,period_ns,0.904
xpc_top,power_mw,190.265
xpc_top,setup_slack_ns,0.002537
xpc_top,synth_cells,51654
xpc_top,timed_endpoints,50302
xpc_top,wire_length_um,965893
