# Top, scan shift

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift and the reset bypass are held on in shift mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the registers' mean clock arrival, and every
# timed port takes 40% of its 10 ns clock in shift mode
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Enqueue reports, west
set_input_delay {*}$core -max 4000 [get_ports {enq_valid enq_data*}]
set_input_delay {*}$core -min 0 [get_ports {enq_valid enq_data*}]
set_output_delay {*}$core -max 4000 [get_ports enq_ready]
set_output_delay {*}$core -min 0 [get_ports enq_ready]

# Occupancy reports, east
set_input_delay {*}$core -max 4000 [get_ports {occ0_valid occ0_data* occ1_valid occ1_data*}]
set_input_delay {*}$core -min 0 [get_ports {occ0_valid occ0_data* occ1_valid occ1_data*}]
set_output_delay {*}$core -max 4000 [get_ports {occ0_ready occ1_ready}]
set_output_delay {*}$core -min 0 [get_ports {occ0_ready occ1_ready}]

# Grant lanes, south
set_output_delay {*}$core -max 4000 [get_ports {gnt0_valid gnt0_data* gnt1_valid gnt1_data*}]
set_output_delay {*}$core -min 0 [get_ports {gnt0_valid gnt0_data* gnt1_valid gnt1_data*}]
set_input_delay {*}$core -max 4000 [get_ports {gnt0_ready gnt1_ready}]
set_input_delay {*}$core -min 0 [get_ports {gnt0_ready gnt1_ready}]

# Pass-through bus, north in and south out
set_input_delay {*}$core -max 4000 [get_ports thru_in*]
set_input_delay {*}$core -min 0 [get_ports thru_in*]
set_output_delay {*}$core -max 4000 [get_ports thru_out*]
set_output_delay {*}$core -min 0 [get_ports thru_out*]

# Register ring, south
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Scan chains. Chains 76 and 77 hold the top's ring_clk flops, all others
# core_clk flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 76} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[76] scan_in[77]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[76] scan_in[77]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[76] scan_out[77]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[76] scan_out[77]}]

# Ring node crossings. The ring side holds address and data while its
# request is up and the core side samples the request through a two-flop
# synchronizer, and the acknowledge with its status and read data comes back
# the same way, so these paths need a bounded delay and no clock relation.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1176
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1176
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Resets. Both are asserted asynchronously and released through reset
# synchronizers in each domain, so their paths need only a bounded delay.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] 1176
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
