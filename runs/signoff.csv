name,figure,value
gacrux_me,bench_block_cycles,2048
gacrux_me,cell_area_um2,20055.9
gacrux_me,core_area_um2,78891.6
gacrux_me,die_area_um2,81488.4
gacrux_me,excepted_endpoints,1520
gacrux_me,exceptions,14
gacrux_me,hold_slack_ns,0.005034
gacrux_me,max_delays_ns,5.943
gacrux_me,period_ns,0.943
gacrux_me,power_mw,102.011
gacrux_me,setup_slack_ns,0.011083
gacrux_me,synth_cells,129755
gacrux_me,timed_endpoints,86452
gacrux_me,wire_length_um,1.00556e+06
