# units: ps and fF

# electrical
# The block's timing view leaves the driver out, because the chip's own netlist supplies it and a
# driver counted in the view would be counted twice at the top.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The regfile and staging macros have a typical view only, so their arcs get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# write-record ports, 400 ps, counted from the mean clock arrival
set core [at_mean_arrival clk]
set record_inputs [get_ports {wr_coh_valid wr_coh_addr* wr_coh_domain* wr_coh_len* wr_dma_valid wr_dma_addr* wr_dma_domain* wr_dma_len*}]
set_input_delay {*}$core -max 400 $record_inputs
set_input_delay {*}$core -min 0 $record_inputs
set_output_delay {*}$core -max 400 [get_ports {wr_coh_ready wr_dma_ready}]
set_output_delay {*}$core -min 0 [get_ports {wr_coh_ready wr_dma_ready}]

# log channel, 450 ps
set_input_delay {*}$core -max 450 [get_ports log_ready]
set_input_delay {*}$core -min 0 [get_ports log_ready]
set_output_delay {*}$core -max 450 [get_ports {log_valid log_addr* log_data*}]
set_output_delay {*}$core -min 0 [get_ports {log_valid log_addr* log_data*}]

# handoff, 500 ps
set_input_delay {*}$core -max 500 [get_ports hoff_req]
set_input_delay {*}$core -min 0 [get_ports hoff_req]
set_output_delay {*}$core -max 500 [get_ports {hoff_ack hoff_prod_ptr*}]
set_output_delay {*}$core -min 0 [get_ports {hoff_ack hoff_prod_ptr*}]

# register ring, 4.5 ns
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4500 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# scan ports: chain 15 runs on ring_clk, the others on clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$core -max 400 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]

# asynchronous resets
# Both are asserted asynchronously and released through a two-flop synchronizer. The bound keeps
# the wire to the synchronizers (and, with scan_mode free in the flow, the bypass) within a period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock-domain crossings
# Between the registers of the two clocks only a handshake's request, acknowledge and held data
# cross, through dlog_sync on the request and acknowledge. The data settles within one core period,
# well before the synchronized request acts, so its hold is not timed. The hold exceptions start at
# registers, so that they leave out scan_en, whose input delay also counts from clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks ring_clk]

# scan_en also reaches the scan flops and clock gates of ring_clk. Its 400 ps budget counts from
# clk, and at those registers it must settle within ring_clk's period of 10 ns, which it has in
# both modes, in place of the handshake's one core period. Its hold there is timed against clk's
# mean arrival, as at the registers of clk.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
