# Grant partition, functional mode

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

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

# Lanes in from the merge
set lanes [get_ports {lane0_valid lane0_data* lane1_valid lane1_data*}]
set_input_delay {*}$core -max $outside $lanes
set_input_delay {*}$core -min 0 $lanes
set credits [get_ports {lane0_credit lane1_credit}]
set_output_delay {*}$core -max $outside $credits
set_output_delay {*}$core -min 0 $credits

# Grants out to the output queues
set grants [get_ports {gnt0_valid gnt0_data* gnt1_valid gnt1_data*}]
set_output_delay {*}$core -max $outside $grants
set_output_delay {*}$core -min 0 $grants
set_input_delay {*}$core -max $outside [get_ports {gnt0_credit gnt1_credit}]
set_input_delay {*}$core -min 0 [get_ports {gnt0_credit gnt1_credit}]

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
