name,figure,value
quemado_ce,bench_estimate_latency,16
quemado_ce,bench_refresh_cycles,644924
quemado_ce,cell_area_um2,9049.79
quemado_ce,core_area_um2,38686.4
quemado_ce,die_area_um2,39838.5
quemado_ce,die_aspect,5
quemado_ce,excepted_endpoints,3684
quemado_ce,exceptions,14
quemado_ce,hold_slack_ns,0.009414
quemado_ce,max_delays_ns,10.869
quemado_ce,period_ns,0.869
quemado_ce,power_mw,42.2758
quemado_ce,setup_slack_ns,0.03393
quemado_ce,synth_cells,52549
quemado_ce,timed_endpoints,31759
quemado_ce,wire_length_um,541894
