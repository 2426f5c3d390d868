name,figure,value
darter_wqf,bench_mbist_cycles,5720
darter_wqf,cell_area_um2,22410.4
darter_wqf,core_area_um2,59628.2
darter_wqf,die_area_um2,61817.3
darter_wqf,excepted_endpoints,288
darter_wqf,exceptions,15
darter_wqf,hold_slack_ns,-0.141256
darter_wqf,max_delays_ns,2.176
darter_wqf,period_ns,1
darter_wqf,setup_slack_ns,-0.921364
darter_wqf,synth_cells,115470
darter_wqf,timed_endpoints,165523
darter_wqf,wire_length_um,2.07383e+06
