# Slice, functional mode

# Core clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is held off in functional mode
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays take 10% each way and
# their setup and hold checks 10% more
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port is registered inside, so 70% of the period is left to the top
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set outside [expr {0.7 * 1176}]

# Reset from the top's pipeline
set_input_delay {*}$core -max $outside [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# Reports in
set reports [get_ports {enq_valid enq_data* occ0_valid occ0_data* occ1_valid occ1_data*}]
set_input_delay {*}$core -max $outside $reports
set_input_delay {*}$core -min 0 $reports
set credits [get_ports {enq_credit occ0_credit occ1_credit}]
set_output_delay {*}$core -max $outside $credits
set_output_delay {*}$core -min 0 $credits

# Picks out
set picks [get_ports {pick_valid pick_data*}]
set_output_delay {*}$core -max $outside $picks
set_output_delay {*}$core -min 0 $picks
set_input_delay {*}$core -max $outside [get_ports pick_credit]
set_input_delay {*}$core -min 0 [get_ports pick_credit]

# Configuration
set requests [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -max $outside $requests
set_input_delay {*}$core -min 0 $requests
set answers [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$core -max $outside $answers
set_output_delay {*}$core -min 0 $answers

# Scan chains
set_input_delay {*}$core -max $outside [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
