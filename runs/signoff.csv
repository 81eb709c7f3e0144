name,figure,value
solano_lvp,bench_beam_pixels_per_cycle,1
solano_lvp,bench_cycles,24208
solano_lvp,bench_underrun_pixels,0
solano_lvp,cell_area_um2,797910
solano_lvp,core_area_um2,4.15191e+06
solano_lvp,die_area_um2,4.19756e+06
solano_lvp,excepted_endpoints,19934
solano_lvp,exceptions,12
solano_lvp,hold_slack_ns,0.103032
solano_lvp,max_delays_ns,23
solano_lvp,period_ns,13.333
solano_lvp,power_mw,139.345
solano_lvp,setup_slack_ns,0.407862
solano_lvp,synth_cells,43974
solano_lvp,timed_endpoints,75247
solano_lvp,wire_length_um,4.70584e+06
