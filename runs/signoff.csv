name,figure,value
ingoda_dfe,bench_chip_cycles,72
ingoda_dfe,bench_latency_cycles,14
ingoda_dfe,cell_area_um2,995434
ingoda_dfe,core_area_um2,2.71029e+06
ingoda_dfe,die_area_um2,2.78429e+06
ingoda_dfe,excepted_endpoints,11546
ingoda_dfe,exceptions,23
ingoda_dfe,hold_slack_ns,0.021394
ingoda_dfe,max_delays_ns,63.794
ingoda_dfe,period_ns,7.518
ingoda_dfe,power_mw,44.3125
ingoda_dfe,setup_slack_ns,1.06817
ingoda_dfe,synth_cells,38030
ingoda_dfe,timed_endpoints,45455
ingoda_dfe,wire_length_um,2.71073e+06
ingoda_dfe_eco_metal-held_word,bench_chip_cycles,72
ingoda_dfe_eco_metal-held_word,bench_latency_cycles,14
ingoda_dfe_eco_metal-held_word,cell_area_um2,995434
ingoda_dfe_eco_metal-held_word,core_area_um2,2.71029e+06
ingoda_dfe_eco_metal-held_word,die_area_um2,2.78429e+06
ingoda_dfe_eco_metal-held_word,excepted_endpoints,11490
ingoda_dfe_eco_metal-held_word,exceptions,23
ingoda_dfe_eco_metal-held_word,hold_slack_ns,0.02154
ingoda_dfe_eco_metal-held_word,max_delays_ns,63.794
ingoda_dfe_eco_metal-held_word,period_ns,7.518
ingoda_dfe_eco_metal-held_word,power_mw,44.3053
ingoda_dfe_eco_metal-held_word,setup_slack_ns,1.04476
ingoda_dfe_eco_metal-held_word,synth_cells,38074
ingoda_dfe_eco_metal-held_word,timed_endpoints,45395
ingoda_dfe_eco_metal-held_word,wire_length_um,2.71132e+06
ingoda_dfe_eco_metal-read_clear,bench_chip_cycles,72
ingoda_dfe_eco_metal-read_clear,bench_latency_cycles,14
ingoda_dfe_eco_metal-read_clear,cell_area_um2,995434
ingoda_dfe_eco_metal-read_clear,core_area_um2,2.71029e+06
ingoda_dfe_eco_metal-read_clear,die_area_um2,2.78429e+06
ingoda_dfe_eco_metal-read_clear,excepted_endpoints,11546
ingoda_dfe_eco_metal-read_clear,exceptions,23
ingoda_dfe_eco_metal-read_clear,hold_slack_ns,0.02154
ingoda_dfe_eco_metal-read_clear,max_delays_ns,63.794
ingoda_dfe_eco_metal-read_clear,period_ns,7.518
ingoda_dfe_eco_metal-read_clear,power_mw,44.3053
ingoda_dfe_eco_metal-read_clear,setup_slack_ns,1.04476
ingoda_dfe_eco_metal-read_clear,synth_cells,38142
ingoda_dfe_eco_metal-read_clear,timed_endpoints,45455
ingoda_dfe_eco_metal-read_clear,wire_length_um,2.71108e+06
