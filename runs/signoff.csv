name,figure,value
ingoda_dfe,bench_chip_cycles,72
ingoda_dfe,bench_latency_cycles,14
ingoda_dfe,cell_area_um2,993086
ingoda_dfe,core_area_um2,2.83782e+06
ingoda_dfe,die_area_um2,2.91354e+06
ingoda_dfe,excepted_endpoints,11532
ingoda_dfe,exceptions,23
ingoda_dfe,hold_slack_ns,0.075452
ingoda_dfe,max_delays_ns,63.794
ingoda_dfe,period_ns,7.518
ingoda_dfe,power_mw,66.0124
ingoda_dfe,setup_slack_ns,0.935181
ingoda_dfe,synth_cells,50838
ingoda_dfe,timed_endpoints,43269
ingoda_dfe,wire_length_um,3.04571e+06
