# Speed grade 140 MHz (release 1.3): release 1.2's func-mode constraints with the grade's period of 7.142 ns
# in the clock, the crossing and reset bounds and the scan ports' half period (3.571 ns).

# core clock
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan shift is off in functional mode, so the clock gates and flip-flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# functional mode releases the resets through their synchronizers, not through the scan bypass
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# channelizer
set_input_delay {*}$core_edge -max 3.5 [get_ports {smp_valid smp_tag[*] smp_data[*] tdma_frame[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {smp_valid smp_tag[*] smp_data[*] tdma_frame[*]}]
set_output_delay {*}$core_edge -max 3.9 [get_ports {fc_valid fc_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {fc_valid fc_data[*]}]

# measurement buffer
set_output_delay {*}$core_edge -max 3.9 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$core_edge -max 3.9 [get_ports rpt_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports rpt_ready]

# register ring
set_input_delay {*}$ring_edge -max 20.0 [get_ports {cfg_si cfg_shift cfg_update cfg_capture}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {cfg_si cfg_shift cfg_update cfg_capture}]
set_output_delay {*}$ring_edge -max 20.0 [get_ports cfg_so]
set_output_delay {*}$ring_edge -min 0.0 [get_ports cfg_so]

# scan chains, half the period of the chain's clock outside the block as in shift mode
set_input_delay {*}$core_edge -max 3.571 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_edge -max 3.571 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring_edge -max 25.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max 25.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[8]}]

# resets
# rst_n and ring_rst_n assert asynchronously and are released through reset_sync, so their delay is bounded and not timed to a clock
set_max_delay 7.142 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring to core
# the configuration and status requests enter sync_2ff first stages on clk
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {*u_config_req_sync.meta*/D *u_status_req_sync.meta*/D}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {*u_config_req_sync.meta*/D *u_status_req_sync.meta*/D}]
# the transfer word holds still from the request until the acknowledge, and the core loads it only under the synchronized request
set_max_delay 7.142 -ignore_clock_latency -from [get_cells {*transfer_word*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {*transfer_word*}] -to [get_clocks clk]

# core to ring
# the acknowledges and the loaded flag enter sync_2ff first stages on ring_clk
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {*u_config_ack_sync.meta*/D *u_loaded_sync.meta*/D *u_status_ack_sync.meta*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {*u_config_ack_sync.meta*/D *u_loaded_sync.meta*/D *u_status_ack_sync.meta*/D}]
# the status snapshot holds still from its copy until the next request, through a core reset too, and the ring copies it only under
# the synchronized acknowledge
set_max_delay 7.142 -ignore_clock_latency -from [get_cells {*snapshot*}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells {*snapshot*}] -to [get_clocks ring_clk]
