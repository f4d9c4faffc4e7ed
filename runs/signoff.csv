name,figure,value
stub_finder,bench_crossing_cycles,3
stub_finder,bench_cycles,7160
stub_finder,bench_events_lost,0
stub_finder,bench_stub_latency_cycles,14
stub_finder,bench_trigger_rate_mhz,1.0088
stub_finder,cell_area_um2,278260
stub_finder,core_area_um2,1.02582e+06
stub_finder,die_area_um2,1.04154e+06
stub_finder,excepted_endpoints,0
stub_finder,exceptions,4
stub_finder,hold_slack_ns,0.06689
stub_finder,period_ns,8.316
stub_finder,power_mw,21.6572
stub_finder,setup_slack_ns,0.102727
stub_finder,synth_cells,13881
stub_finder,timed_endpoints,10086
stub_finder,wire_length_um,1.07975e+06
