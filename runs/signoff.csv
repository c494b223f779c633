name,figure,value
quemado_ce,bench_estimate_latency,16
quemado_ce,bench_refresh_cycles,644921
quemado_ce,cell_area_um2,8800.21
quemado_ce,core_area_um2,38686.4
quemado_ce,die_area_um2,39838.5
quemado_ce,die_aspect,5
quemado_ce,excepted_endpoints,3674
quemado_ce,exceptions,14
quemado_ce,hold_slack_ns,0.010228
quemado_ce,max_delays_ns,10.941
quemado_ce,period_ns,0.941
quemado_ce,power_mw,38.5755
quemado_ce,setup_slack_ns,0.033153
quemado_ce,synth_cells,53140
quemado_ce,timed_endpoints,31487
quemado_ce,wire_length_um,526106
