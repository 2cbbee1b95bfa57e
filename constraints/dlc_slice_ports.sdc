# dlc_slice port budgets and margins

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Each output group takes the largest load that the top's extraction hung on a slice pin of that group over three
# top layouts (specification, Slice boundary), and the outputs carry the cells' own slew limit, because the top
# judges that slew only at its first cell.
set_load 18 [get_ports lk_ready]
set_load 27 [get_ports {rsp_valid rsp_id* rsp_write rsp_last rsp_data*}]
set_load 26 [get_ports {up_valid up_kind* up_tag* up_set* up_line* up_id* up_entry* up_data* up_mask* up_last}]
set_load 26 [get_ports {bist_done bist_result*}]
set_load 23 [get_ports scan_out*]
set_max_transition 320 [all_outputs]

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The data and tag macros have a typical view only, so they take twice the design's derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# budgets from mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The top's route along the spine takes 60% of the period outside every slice port.
set outside [expr {0.6 * $core_period}]

# lookup requests
set lookup_inputs [get_ports {lk_valid lk_write lk_id* lk_tag* lk_set* lk_line* lk_data* lk_mask* lk_last}]
set_input_delay {*}$core -max $outside $lookup_inputs
set_input_delay {*}$core -min 0 $lookup_inputs
set_output_delay {*}$core -max $outside [get_ports lk_ready]
set_output_delay {*}$core -min 0 [get_ports lk_ready]

# hit responses
set response_outputs [get_ports {rsp_valid rsp_id* rsp_write rsp_last rsp_data*}]
set_output_delay {*}$core -max $outside $response_outputs
set_output_delay {*}$core -min 0 $response_outputs
set_input_delay {*}$core -max $outside [get_ports rsp_ready]
set_input_delay {*}$core -min 0 [get_ports rsp_ready]

# messages to the top
set message_outputs [get_ports {up_valid up_kind* up_tag* up_set* up_line* up_id* up_entry* up_data* up_mask* up_last}]
set_output_delay {*}$core -max $outside $message_outputs
set_output_delay {*}$core -min 0 $message_outputs
set_input_delay {*}$core -max $outside [get_ports up_ready]
set_input_delay {*}$core -min 0 [get_ports up_ready]

# answers, offers and installs from the top
set top_inputs [get_ports {ans_valid ans_retry off_valid off_entry* off_tag* off_set* off_dirty ins_valid ins_data* ins_commit cfg_retry_wait*}]
set_input_delay {*}$core -max $outside $top_inputs
set_input_delay {*}$core -min 0 $top_inputs

# BIST
set_input_delay {*}$core -max $outside [get_ports bist_run]
set_input_delay {*}$core -min 0 [get_ports bist_run]
set_output_delay {*}$core -max $outside [get_ports {bist_done bist_result*}]
set_output_delay {*}$core -min 0 [get_ports {bist_done bist_result*}]

# reset, synchronized in the top
set_input_delay {*}$core -max $outside [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan
# In shift, scan_out keeps 55% of the period because the lockup latch ahead of it opens on the falling edge.
set_input_delay {*}$core -max $outside [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
