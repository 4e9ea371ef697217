name,figure,value
gacrux_me,bench_block_cycles,2048
gacrux_me,cell_area_um2,21124.9
gacrux_me,core_area_um2,77951
gacrux_me,die_area_um2,80532
gacrux_me,excepted_endpoints,1291
gacrux_me,exceptions,14
gacrux_me,hold_slack_ns,-0.096659
gacrux_me,max_delays_ns,5.943
gacrux_me,period_ns,0.943
gacrux_me,power_mw,105.398
gacrux_me,setup_slack_ns,-0.224992
gacrux_me,synth_cells,128932
gacrux_me,timed_endpoints,82172
gacrux_me,wire_length_um,1.06014e+06
