name,figure,value
ingoda_dfe,bench_chip_cycles,72
ingoda_dfe,bench_latency_cycles,14
ingoda_dfe,cell_area_um2,930704
ingoda_dfe,core_area_um2,2.71029e+06
ingoda_dfe,die_area_um2,2.78429e+06
ingoda_dfe,excepted_endpoints,11546
ingoda_dfe,exceptions,23
ingoda_dfe,hold_slack_ns,0.052853
ingoda_dfe,max_delays_ns,63.794
ingoda_dfe,period_ns,7.518
ingoda_dfe,power_mw,43.1201
ingoda_dfe,setup_slack_ns,0.947204
ingoda_dfe,synth_cells,38030
ingoda_dfe,timed_endpoints,45455
ingoda_dfe,wire_length_um,2.68008e+06
