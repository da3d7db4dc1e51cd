# CLOCK
create_clock -name core_clk -period 869 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays carry 10% each way.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# MODE
# Functional mode holds scan shift off and the clock gates under their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The top's register at the spine takes 60% of the period and the slice keeps 40%.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set outside [expr {0.6 * 869}]

# REQUESTS
set_input_delay {*}$core -max $outside [get_ports {req_valid req_set* req_tag* req_sel*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_set* req_tag* req_sel*}]
set_output_delay {*}$core -max $outside [get_ports req_credit]
set_output_delay {*}$core -min 0 [get_ports req_credit]

# TEXELS
set_output_delay {*}$core -max $outside [get_ports {tex_valid tex_data* tex_en*}]
set_output_delay {*}$core -min 0 [get_ports {tex_valid tex_data* tex_en*}]
set_input_delay {*}$core -max $outside [get_ports tex_credit]
set_input_delay {*}$core -min 0 [get_ports tex_credit]

# MISSES
set_output_delay {*}$core -max $outside [get_ports {miss_valid miss_set* miss_tag* miss_way*}]
set_output_delay {*}$core -min 0 [get_ports {miss_valid miss_set* miss_tag* miss_way*}]
set_input_delay {*}$core -max $outside [get_ports miss_credit]
set_input_delay {*}$core -min 0 [get_ports miss_credit]

# FILL BEATS
set_input_delay {*}$core -max $outside [get_ports {fill_valid fill_set* fill_way* fill_beat fill_last fill_data*}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_set* fill_way* fill_beat fill_last fill_data*}]
set_output_delay {*}$core -max $outside [get_ports fill_credit]
set_output_delay {*}$core -min 0 [get_ports fill_credit]

# EVENTS AND CONFIGURATION
set_output_delay {*}$core -max $outside [get_ports {evt_* cfg_idle}]
set_output_delay {*}$core -min 0 [get_ports {evt_* cfg_idle}]
set_input_delay {*}$core -max $outside [get_ports cfg_invalidate]
set_input_delay {*}$core -min 0 [get_ports cfg_invalidate]

# RESET AND TEST
# The slice reset is the top's pipelined synchronous reset, so it is timed like data.
set_input_delay {*}$core -max $outside [get_ports {core_rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {core_rst_n scan_en test_mode scan_in*}]
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
