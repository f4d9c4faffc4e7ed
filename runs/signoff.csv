name,figure,value
gourami_sbr,bench_crossing_cycles,3
gourami_sbr,bench_cycles,7160
gourami_sbr,bench_events_lost,0
gourami_sbr,bench_stub_latency_cycles,14
gourami_sbr,bench_trigger_rate_mhz,1.0088
gourami_sbr,cell_area_um2,536299
gourami_sbr,core_area_um2,5.44707e+06
gourami_sbr,die_area_um2,5.57002e+06
gourami_sbr,excepted_endpoints,6
gourami_sbr,exceptions,6
gourami_sbr,hold_slack_ns,0.025314
gourami_sbr,max_delays_ns,2
gourami_sbr,period_ns,8.316
gourami_sbr,power_mw,94.5143
gourami_sbr,setup_slack_ns,0.371644
gourami_sbr,synth_cells,19928
gourami_sbr,timed_endpoints,24611
gourami_sbr,wire_length_um,2.16195e+06
gourami_sbr-eco,bench_crossing_cycles,3
gourami_sbr-eco,bench_cycles,7160
gourami_sbr-eco,bench_events_lost,0
gourami_sbr-eco,bench_stub_latency_cycles,14
gourami_sbr-eco,bench_trigger_rate_mhz,1.0088
gourami_sbr-eco,cell_area_um2,548684
gourami_sbr-eco,core_area_um2,5.44707e+06
gourami_sbr-eco,die_area_um2,5.57002e+06
gourami_sbr-eco,excepted_endpoints,6
gourami_sbr-eco,exceptions,6
gourami_sbr-eco,hold_slack_ns,0.06325
gourami_sbr-eco,max_delays_ns,2
gourami_sbr-eco,period_ns,8.316
gourami_sbr-eco,power_mw,141.075
gourami_sbr-eco,setup_slack_ns,0.353229
gourami_sbr-eco,synth_cells,26537
gourami_sbr-eco,timed_endpoints,24137
gourami_sbr-eco,wire_length_um,2.35984e+06
stub_finder,bench_crossing_cycles,3
stub_finder,bench_cycles,7160
stub_finder,bench_events_lost,0
stub_finder,bench_stub_latency_cycles,14
stub_finder,bench_trigger_rate_mhz,1.0088
stub_finder,cell_area_um2,285245
stub_finder,core_area_um2,1.02582e+06
stub_finder,die_area_um2,1.04154e+06
stub_finder,excepted_endpoints,0
stub_finder,exceptions,4
stub_finder,hold_slack_ns,0.086031
stub_finder,period_ns,8.316
stub_finder,power_mw,14.9897
stub_finder,setup_slack_ns,0.059154
stub_finder,synth_cells,13473
stub_finder,timed_endpoints,10186
stub_finder,wire_length_um,1.08419e+06
