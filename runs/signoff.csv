name,figure,value
ovada,bench_power_end_ns,875850
ovada,bench_power_start_ns,855240
ovada,bench_updates_per_cycle,1
ovada,bench_vectors_per_cycle,1
ovada,cell_area_um2,612151
ovada,core_area_um2,4.32698e+06
ovada,die_area_um2,7.87947e+06
ovada,excepted_endpoints,718
ovada,exceptions,10
ovada,hold_slack_ns,0.047274
ovada,max_delays_ns,45
ovada,multicycles,3
ovada,period_ns,10
ovada,power_mw,129.549
ovada,setup_slack_ns,0.100471
ovada,synth_cells,23776
ovada,timed_endpoints,45323
ovada,wire_length_um,2.89246e+06
ovada_eco,bench_power_end_ns,875850
ovada_eco,bench_power_start_ns,855240
ovada_eco,bench_updates_per_cycle,1
ovada_eco,bench_vectors_per_cycle,1
ovada_eco,cell_area_um2,612151
ovada_eco,core_area_um2,4.32698e+06
ovada_eco,die_area_um2,7.87947e+06
ovada_eco,excepted_endpoints,718
ovada_eco,exceptions,10
ovada_eco,hold_slack_ns,0.047274
ovada_eco,max_delays_ns,45
ovada_eco,multicycles,3
ovada_eco,period_ns,10
ovada_eco,power_mw,129.549
ovada_eco,setup_slack_ns,0.100479
ovada_eco,synth_cells,23770
ovada_eco,timed_endpoints,45323
ovada_eco,wire_length_um,2.89284e+06
