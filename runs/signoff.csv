name,figure,value
gacrux_me,bench_block_cycles,2048
gacrux_me,cell_area_um2,20055.9
gacrux_me,core_area_um2,78891.6
gacrux_me,die_area_um2,81488.4
gacrux_me,excepted_endpoints,1520
gacrux_me,exceptions,14
gacrux_me,hold_slack_ns,0.004789
gacrux_me,max_delays_ns,5.943
gacrux_me,period_ns,0.943
gacrux_me,power_mw,102.008
gacrux_me,setup_slack_ns,0.008674
gacrux_me,synth_cells,129755
gacrux_me,timed_endpoints,86452
gacrux_me,wire_length_um,1.00568e+06
gacrux_me_eco1,bench_block_cycles,2048
gacrux_me_eco1,cell_area_um2,20117.4
gacrux_me_eco1,core_area_um2,78891.6
gacrux_me_eco1,die_area_um2,81488.4
gacrux_me_eco1,excepted_endpoints,1520
gacrux_me_eco1,exceptions,14
gacrux_me_eco1,hold_slack_ns,0.005102
gacrux_me_eco1,max_delays_ns,5.943
gacrux_me_eco1,period_ns,0.943
gacrux_me_eco1,power_mw,102.123
gacrux_me_eco1,setup_slack_ns,0.007596
gacrux_me_eco1,synth_cells,130210
gacrux_me_eco1,timed_endpoints,86802
gacrux_me_eco1,wire_length_um,1.0114e+06
