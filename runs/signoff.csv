name,figure,value
tsi_port,bench_line_words_per_kcycle,873.5
tsi_port,bench_lost_words,0
tsi_port,cell_area_um2,8277.65
tsi_port,core_area_um2,18002.7
tsi_port,die_area_um2,18591.9
tsi_port,excepted_endpoints,11447
tsi_port,exceptions,17
tsi_port,hold_slack_ns,0.003336
tsi_port,max_delays_ns,0.8
tsi_port,period_ns,1
tsi_port,power_mw,79.408
tsi_port,setup_slack_ns,0.00794
tsi_port,synth_cells,40967
tsi_port,timed_endpoints,51330
tsi_port,wire_length_um,339796
tsi_top,bench_line_words_per_kcycle,873.5
tsi_top,bench_lost_words,0
tsi_top,cell_area_um2,7617.35
tsi_top,core_area_um2,242108
tsi_top,die_area_um2,244329
tsi_top,excepted_endpoints,7954
tsi_top,exceptions,11
tsi_top,hold_slack_ns,0.005671
tsi_top,max_delays_ns,0.8
tsi_top,period_ns,1
tsi_top,power_mw,1019.57
tsi_top,setup_slack_ns,0.00864
tsi_top,synth_cells,28473
tsi_top,timed_endpoints,52028
tsi_top,wire_length_um,1.20147e+06
