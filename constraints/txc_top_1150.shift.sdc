# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays carry 10% each way.
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# MODE
# Test mode is held on in shift. Scan enable stays free, so that shift, capture and the scan enable
# tree are all timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {req_ready tex_valid tex_data* tex_en* scan_out*}]
set_load 10 [get_ports {l2_req_valid l2_req_line* l2_req_id* l2_fill_ready}]
set_load 4 [get_ports {ring_in_ready ring_out_valid ring_out_write ring_out_ack ring_out_addr* ring_out_data*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_write ring_in_ack ring_in_addr* ring_in_data* ring_out_ready ring_node_id* scan_in[36]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_write ring_out_ack ring_out_addr* ring_out_data* scan_out[36]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CORE PORTS AND SCAN
set core_inputs [delete_from_list [all_inputs -no_clocks] [concat $ring_inputs [get_ports {core_rst_n ring_rst_n}]]]
set core_outputs [delete_from_list [all_outputs] $ring_outputs]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RESETS
# The core reset pin only clears the core three-flop synchronizer, which releases on core_clk.
# One core period of the functional clock from the clock edge at the synchronizer keeps the release within a cycle at every
# stage. The bound counts the clock's latency to the synchronizer, as the block's timing views
# carry it, so that the chip reads the same bound through them.
set_max_delay -from [get_ports core_rst_n] 869
set_false_path -hold -from [get_ports core_rst_n]
# The ring reset pin only clears the ring three-flop synchronizer, which releases on ring_clk.
# One ring period from the clock edge at the synchronizer keeps the release within a cycle at
# every stage, counted as for the core reset.
set_max_delay -from [get_ports ring_rst_n] 10000
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# Each crossing from core to ring is a two-flop synchronizer or a counter word that stays still
# until the ring has copied it. The functional bound of one core period stays in shift. It starts
# at the core registers, because scan_en also reaches the ring registers, and is timed there as a
# shift input against ring_clk, whose edges coincide with core_clk's in this mode.
set_max_delay -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks ring_clk] 869
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
# Each crossing from ring to core is a two-flop synchronizer or a configuration word that stays
# still until the core acknowledges it. The functional bound of one core period stays in shift.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 869
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
