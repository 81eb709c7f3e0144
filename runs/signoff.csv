name,figure,value
solano_lvp,bench_beam_pixels_per_cycle,1
solano_lvp,bench_cycles,24496
solano_lvp,bench_underrun_pixels,0
solano_lvp,cell_area_um2,820099
solano_lvp,core_area_um2,4.11098e+06
solano_lvp,die_area_um2,4.15641e+06
solano_lvp,excepted_endpoints,20094
solano_lvp,exceptions,12
solano_lvp,hold_slack_ns,0.054649
solano_lvp,max_delays_ns,23
solano_lvp,period_ns,11.764
solano_lvp,power_mw,161.053
solano_lvp,setup_slack_ns,0.32926
solano_lvp,synth_cells,45285
solano_lvp,timed_endpoints,76214
solano_lvp,wire_length_um,4.83747e+06
solano_lvp_eco,bench_beam_pixels_per_cycle,1
solano_lvp_eco,bench_cycles,24496
solano_lvp_eco,bench_underrun_pixels,0
solano_lvp_eco,cell_area_um2,819172
solano_lvp_eco,core_area_um2,4.11098e+06
solano_lvp_eco,die_area_um2,4.15641e+06
solano_lvp_eco,excepted_endpoints,19758
solano_lvp_eco,exceptions,12
solano_lvp_eco,hold_slack_ns,0.113468
solano_lvp_eco,max_delays_ns,23
solano_lvp_eco,period_ns,13.333
solano_lvp_eco,power_mw,140.405
solano_lvp_eco,setup_slack_ns,0.137305
solano_lvp_eco,synth_cells,44135
solano_lvp_eco,timed_endpoints,75258
solano_lvp_eco,wire_length_um,4.84394e+06
solano_lvp_strip,bench_beam_pixels_per_cycle,1
solano_lvp_strip,bench_cycles,24496
solano_lvp_strip,bench_underrun_pixels,0
solano_lvp_strip,cell_area_um2,834809
solano_lvp_strip,core_area_um2,3.88109e+06
solano_lvp_strip,die_area_um2,3.92549e+06
solano_lvp_strip,excepted_endpoints,20030
solano_lvp_strip,exceptions,12
solano_lvp_strip,hold_slack_ns,0.088338
solano_lvp_strip,max_delays_ns,23
solano_lvp_strip,period_ns,11.764
solano_lvp_strip,power_mw,162.131
solano_lvp_strip,setup_slack_ns,0.337234
solano_lvp_strip,synth_cells,45285
solano_lvp_strip,timed_endpoints,76208
solano_lvp_strip,wire_length_um,5.05984e+06
solano_lvp_strip_eco,bench_beam_pixels_per_cycle,1
solano_lvp_strip_eco,bench_cycles,24496
solano_lvp_strip_eco,bench_underrun_pixels,0
solano_lvp_strip_eco,cell_area_um2,819755
solano_lvp_strip_eco,core_area_um2,3.88109e+06
solano_lvp_strip_eco,die_area_um2,3.92549e+06
solano_lvp_strip_eco,excepted_endpoints,19642
solano_lvp_strip_eco,exceptions,12
solano_lvp_strip_eco,hold_slack_ns,0.092791
solano_lvp_strip_eco,max_delays_ns,23
solano_lvp_strip_eco,period_ns,13.333
solano_lvp_strip_eco,power_mw,139.2
solano_lvp_strip_eco,setup_slack_ns,0.165567
solano_lvp_strip_eco,synth_cells,44135
solano_lvp_strip_eco,timed_endpoints,75171
solano_lvp_strip_eco,wire_length_um,5.09611e+06
