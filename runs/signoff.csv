name,figure,value
mesarthim_ism,bench_pair_cycles,112
mesarthim_ism,cell_area_um2,13396.7
mesarthim_ism,core_area_um2,51760.2
mesarthim_ism,die_area_um2,52970.9
mesarthim_ism,excepted_endpoints,556
mesarthim_ism,exceptions,13
mesarthim_ism,hold_slack_ns,0.008191
mesarthim_ism,max_delays_ns,0.952
mesarthim_ism,period_ns,0.952
mesarthim_ism,power_mw,173.59
mesarthim_ism,setup_slack_ns,0.01235
mesarthim_ism,synth_cells,61737
mesarthim_ism,timed_endpoints,57846
mesarthim_ism,wire_length_um,804188
mesarthim_ism_1_1,bench_pair_cycles,112
mesarthim_ism_1_1,cell_area_um2,13587.2
mesarthim_ism_1_1,core_area_um2,51760.2
mesarthim_ism_1_1,die_area_um2,52970.9
mesarthim_ism_1_1,excepted_endpoints,556
mesarthim_ism_1_1,exceptions,13
mesarthim_ism_1_1,hold_slack_ns,0.008132
mesarthim_ism_1_1,max_delays_ns,0.952
mesarthim_ism_1_1,period_ns,0.952
mesarthim_ism_1_1,power_mw,173.851
mesarthim_ism_1_1,setup_slack_ns,0.012237
mesarthim_ism_1_1,synth_cells,62360
mesarthim_ism_1_1,timed_endpoints,58050
mesarthim_ism_1_1,wire_length_um,852082
mesarthim_ism_1_2,bench_pair_cycles,112
mesarthim_ism_1_2,cell_area_um2,13587.2
mesarthim_ism_1_2,core_area_um2,51760.2
mesarthim_ism_1_2,die_area_um2,52970.9
mesarthim_ism_1_2,excepted_endpoints,556
mesarthim_ism_1_2,exceptions,13
mesarthim_ism_1_2,hold_slack_ns,0.008132
mesarthim_ism_1_2,max_delays_ns,0.952
mesarthim_ism_1_2,period_ns,0.952
mesarthim_ism_1_2,power_mw,173.85
mesarthim_ism_1_2,setup_slack_ns,0.012237
mesarthim_ism_1_2,synth_cells,62360
mesarthim_ism_1_2,timed_endpoints,58050
mesarthim_ism_1_2,wire_length_um,852082
mesarthim_ism_1_3,bench_pair_cycles,112
mesarthim_ism_1_3,cell_area_um2,13695.6
mesarthim_ism_1_3,core_area_um2,51760.2
mesarthim_ism_1_3,die_area_um2,52970.9
mesarthim_ism_1_3,excepted_endpoints,556
mesarthim_ism_1_3,exceptions,12
mesarthim_ism_1_3,hold_slack_ns,0.008132
mesarthim_ism_1_3,max_delays_ns,0.952
mesarthim_ism_1_3,period_ns,0.952
mesarthim_ism_1_3,power_mw,173.881
mesarthim_ism_1_3,setup_slack_ns,0.005664
mesarthim_ism_1_3,synth_cells,62568
mesarthim_ism_1_3,timed_endpoints,71197
mesarthim_ism_1_3,wire_length_um,865236
mesarthim_ism_1_4,bench_pair_cycles,112
mesarthim_ism_1_4,cell_area_um2,13587.5
mesarthim_ism_1_4,core_area_um2,51760.2
mesarthim_ism_1_4,die_area_um2,52970.9
mesarthim_ism_1_4,excepted_endpoints,556
mesarthim_ism_1_4,exceptions,12
mesarthim_ism_1_4,hold_slack_ns,0.011847
mesarthim_ism_1_4,max_delays_ns,0.952
mesarthim_ism_1_4,period_ns,0.952
mesarthim_ism_1_4,power_mw,174.258
mesarthim_ism_1_4,setup_slack_ns,0.013253
mesarthim_ism_1_4,synth_cells,62491
mesarthim_ism_1_4,timed_endpoints,71215
mesarthim_ism_1_4,wire_length_um,813474
