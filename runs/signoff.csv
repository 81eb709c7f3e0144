name,figure,value
solano_lvp,bench_beam_pixels_per_cycle,1
solano_lvp,bench_cycles,24208
solano_lvp,bench_underrun_pixels,0
solano_lvp,cell_area_um2,805895
solano_lvp,core_area_um2,4.11098e+06
solano_lvp,die_area_um2,4.15641e+06
solano_lvp,excepted_endpoints,19736
solano_lvp,exceptions,12
solano_lvp,hold_slack_ns,0.146332
solano_lvp,max_delays_ns,23
solano_lvp,period_ns,13.333
solano_lvp,power_mw,139.956
solano_lvp,setup_slack_ns,0.353998
solano_lvp,synth_cells,44107
solano_lvp,timed_endpoints,75237
solano_lvp,wire_length_um,4.81695e+06
solano_lvp_strip,bench_beam_pixels_per_cycle,1
solano_lvp_strip,bench_cycles,24208
solano_lvp_strip,bench_underrun_pixels,0
solano_lvp_strip,cell_area_um2,801556
solano_lvp_strip,core_area_um2,3.88109e+06
solano_lvp_strip,die_area_um2,3.92549e+06
solano_lvp_strip,excepted_endpoints,19660
solano_lvp_strip,exceptions,12
solano_lvp_strip,hold_slack_ns,0.125113
solano_lvp_strip,max_delays_ns,23
solano_lvp_strip,period_ns,13.333
solano_lvp_strip,power_mw,139.858
solano_lvp_strip,setup_slack_ns,0.06723
solano_lvp_strip,synth_cells,44107
solano_lvp_strip,timed_endpoints,75170
solano_lvp_strip,wire_length_um,5.0762e+06
