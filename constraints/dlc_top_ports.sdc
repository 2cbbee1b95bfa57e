# dlc_top port budgets and margins

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 320 [all_outputs]

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fill staging and write-back macros have a typical view only, so they take twice the design's derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# budgets from mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival csr_clk]
set tap [at_mean_arrival tck]

# request channel
set request_inputs [get_ports {req_valid req_write req_addr* req_id* req_data* req_mask*}]
set_input_delay {*}$core -max 400 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 400 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# response channel
set response_outputs [get_ports {rsp_valid rsp_id* rsp_write rsp_last rsp_data*}]
set_output_delay {*}$core -max 450 $response_outputs
set_output_delay {*}$core -min 0 $response_outputs
set_input_delay {*}$core -max 450 [get_ports rsp_ready]
set_input_delay {*}$core -min 0 [get_ports rsp_ready]

# fill channel
set fill_inputs [get_ports {fill_valid fill_id* fill_data* fill_last}]
set_input_delay {*}$core -max 500 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 500 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# miss channel
set miss_outputs [get_ports {miss_valid miss_addr* miss_id*}]
set_output_delay {*}$core -max 400 $miss_outputs
set_output_delay {*}$core -min 0 $miss_outputs
set_input_delay {*}$core -max 400 [get_ports miss_ready]
set_input_delay {*}$core -min 0 [get_ports miss_ready]

# write-back channel
set writeback_outputs [get_ports {wb_valid wb_addr* wb_data* wb_last}]
set_output_delay {*}$core -max 400 $writeback_outputs
set_output_delay {*}$core -min 0 $writeback_outputs
set_input_delay {*}$core -max 400 [get_ports {wb_ready wb_done}]
set_input_delay {*}$core -min 0 [get_ports {wb_ready wb_done}]

# register port
set register_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$register_port -max 4500 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 4500 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$register_port -min 0 [get_ports {csr_ack csr_rdata*}]

# TAP
set_input_delay {*}$tap -max 8000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap -max 8000 [get_ports tap_tdo]
set_output_delay {*}$tap -min 0 [get_ports tap_tdo]

# scan
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
if {$scan_shift} {
    set_input_delay {*}$core -max 4000 [get_ports scan_in*]
    set_input_delay {*}$core -min 0 [get_ports scan_in*]
}
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Outside shift, scan_in reaches only scan inputs that scan_en holds off, so it gets a plain one-period bound
# that keeps the chain heads constrained. scan_out is strobed only in shift.
if {!$scan_shift} {
    set_max_delay -ignore_clock_latency 1000 -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]
}

# asynchronous resets
# The resets enter through two-stage synchronizers (trst_n also clears the TAP directly), so their wires are
# bounded to one core period without a hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n csr_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n csr_rst_n trst_n}]
