name,figure,value
chiemsee_pau,bench_stencil_cycles,2240
chiemsee_pau,cell_area_um2,14860.9
chiemsee_pau,core_area_um2,29436.7
chiemsee_pau,die_area_um2,30185.7
chiemsee_pau,excepted_endpoints,576
chiemsee_pau,exceptions,14
chiemsee_pau,hold_slack_ns,0.003495
chiemsee_pau,max_delays_ns,1
chiemsee_pau,period_ns,1
chiemsee_pau,power_mw,92.1392
chiemsee_pau,setup_slack_ns,0.01588
chiemsee_pau,synth_cells,75340
chiemsee_pau,timed_endpoints,86022
chiemsee_pau,wire_length_um,703588
