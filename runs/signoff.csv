name,figure,value
gacrux_me,bench_block_cycles,2048
gacrux_me,cell_area_um2,20233.1
gacrux_me,core_area_um2,78891.6
gacrux_me,die_area_um2,81488.4
gacrux_me,excepted_endpoints,1509
gacrux_me,exceptions,14
gacrux_me,hold_slack_ns,-0.003524
gacrux_me,max_delays_ns,5.943
gacrux_me,period_ns,0.943
gacrux_me,power_mw,102.132
gacrux_me,setup_slack_ns,-0.03696
gacrux_me,synth_cells,131630
gacrux_me,timed_endpoints,86365
gacrux_me,wire_length_um,1.01449e+06
