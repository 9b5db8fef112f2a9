name,figure,value
ovada,bench_power_end_ns,875850
ovada,bench_power_start_ns,855240
ovada,bench_updates_per_cycle,1
ovada,bench_vectors_per_cycle,1
ovada,cell_area_um2,633111
ovada,core_area_um2,4.32698e+06
ovada,die_area_um2,7.87947e+06
ovada,excepted_endpoints,750
ovada,exceptions,14
ovada,hold_slack_ns,0.040052
ovada,max_delays_ns,45
ovada,multicycles,10
ovada,period_ns,10
ovada,power_mw,129.75
ovada,setup_slack_ns,0.146101
ovada,synth_cells,23776
ovada,timed_endpoints,50778
ovada,wire_length_um,2.92564e+06
ovada_eco,bench_power_end_ns,875850
ovada_eco,bench_power_start_ns,855240
ovada_eco,bench_updates_per_cycle,1
ovada_eco,bench_vectors_per_cycle,1
ovada_eco,cell_area_um2,633111
ovada_eco,core_area_um2,4.32698e+06
ovada_eco,die_area_um2,7.87947e+06
ovada_eco,excepted_endpoints,750
ovada_eco,exceptions,14
ovada_eco,hold_slack_ns,0.040042
ovada_eco,max_delays_ns,45
ovada_eco,multicycles,10
ovada_eco,period_ns,10
ovada_eco,power_mw,129.751
ovada_eco,setup_slack_ns,0.146101
ovada_eco,synth_cells,23727
ovada_eco,timed_endpoints,50778
ovada_eco,wire_length_um,2.92675e+06
