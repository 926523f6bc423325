name,figure,value
chiemsee_pau,bench_stencil_cycles,2240
chiemsee_pau,cell_area_um2,14689.1
chiemsee_pau,core_area_um2,29436.7
chiemsee_pau,die_area_um2,30185.7
chiemsee_pau,excepted_endpoints,576
chiemsee_pau,exceptions,14
chiemsee_pau,hold_slack_ns,0.001572
chiemsee_pau,max_delays_ns,1
chiemsee_pau,period_ns,1
chiemsee_pau,power_mw,94.0363
chiemsee_pau,setup_slack_ns,0.012818
chiemsee_pau,synth_cells,75340
chiemsee_pau,timed_endpoints,86688
chiemsee_pau,wire_length_um,708665
