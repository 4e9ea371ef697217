# Gacrux-ME scan shift mode

# Core clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name fclk -period 5000 [get_ports fclk]
set_clock_uncertainty -setup 38 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift controls
# The tester holds scan_en high, so every scan flop takes SI and every clock
# gate passes the clock, and test_mode high, so each synchronized reset is
# replaced by its raw input and the chains see no synchronizer release.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM model is typical only, so its own arcs get 10% each way in place
# of a slow and a fast view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port drivers and loads
# The same modest RVT buffer (BUFx2) and 4 fF load as in functional mode.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean arrival of each clock at its registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set fabric_arrival [at_mean_arrival fclk]

# Scan chains
# Chains 0 to 21 shift on clk and chains 22 and 23 on fclk. The tester and
# the chip's scan routing get 2000 ps each way, 40% of the shift period,
# which leaves 3000 ps for up to about 480 um of wire between a pin and the
# first or last flop of its chain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core_arrival -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_arrival -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_arrival -max 2000 [get_ports {scan_in[22] scan_in[23]}]
set_input_delay {*}$fabric_arrival -min 0 [get_ports {scan_in[22] scan_in[23]}]
set_output_delay {*}$fabric_arrival -max 2000 [get_ports {scan_out[22] scan_out[23]}]
set_output_delay {*}$fabric_arrival -min 0 [get_ports {scan_out[22] scan_out[23]}]

# Functional ports keep their functional budgets
set_input_delay {*}$core_arrival -max 470 [get_ports {in_data[*] in_valid}]
set_input_delay {*}$core_arrival -min 0 [get_ports {in_data[*] in_valid}]
set_output_delay {*}$core_arrival -max 470 [get_ports in_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports in_ready]
set_output_delay {*}$core_arrival -max 330 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_arrival -min 0 [get_ports {res_data[*] res_valid}]
set_input_delay {*}$core_arrival -max 330 [get_ports res_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports res_ready]
set_input_delay {*}$fabric_arrival -max 560 [get_ports {rf_data[*] rf_data_valid rf_req_ready}]
set_input_delay {*}$fabric_arrival -min 0 [get_ports {rf_data[*] rf_data_valid rf_req_ready}]
set_output_delay {*}$fabric_arrival -max 560 [get_ports {rf_req_addr[*] rf_req_valid rf_data_ready}]
set_output_delay {*}$fabric_arrival -min 0 [get_ports {rf_req_addr[*] rf_req_valid rf_data_ready}]

# Asynchronous resets
# With test_mode high each reset input drives its domain's synchronous resets
# directly. The tester holds it steady through a shift, so it counts from its
# own clock's mean arrival and is bounded to one shift period.
set_input_delay {*}$core_arrival -max 0 [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports rst_n]
set_input_delay {*}$fabric_arrival -max 0 [get_ports frst_n]
set_input_delay {*}$fabric_arrival -min 0 [get_ports frst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n frst_n}]

# Crossings between clk and fclk
# Both clocks shift at 200 MHz but stay asynchronous, and the only paths
# between them are the synchronized FIFO pointers, the reset copies and the
# FIFO words they qualify. They are bounded to one shift period; hold does not
# apply between asynchronous clocks.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fclk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]
