name,figure,value
chiemsee_pau,bench_stencil_cycles,1806
chiemsee_pau,cell_area_um2,17067.7
chiemsee_pau,core_area_um2,31914.1
chiemsee_pau,die_area_um2,32693.7
chiemsee_pau,excepted_endpoints,576
chiemsee_pau,exceptions,14
chiemsee_pau,hold_slack_ns,-0.01047
chiemsee_pau,max_delays_ns,1
chiemsee_pau,period_ns,1
chiemsee_pau,power_mw,96.1605
chiemsee_pau,setup_slack_ns,0.010374
chiemsee_pau,synth_cells,84818
chiemsee_pau,timed_endpoints,91998
chiemsee_pau,wire_length_um,711439
