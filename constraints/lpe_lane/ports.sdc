set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Earliest arrivals from the top's registers, after the registers' mean clock, at FF.
# The derivation is in the timing budgets document. Scan ports come straight from
# top ports and keep 0.
set descriptor_min 5
set header_ready_min 15
set register_port_min -10
set reset_min 0

# descriptors from the west band
set_input_delay {*}$core -max 400 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -min $descriptor_min [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 400 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# headers to the top's header register
set_output_delay {*}$core -max 300 [get_ports {hdr_valid hdr_data[*] hdr_len[*] hdr_pkt_len[*] hdr_tag[*] hdr_error}]
set_output_delay {*}$core -min 0 [get_ports {hdr_valid hdr_data[*] hdr_len[*] hdr_pkt_len[*] hdr_tag[*] hdr_error}]
set_input_delay {*}$core -max 400 [get_ports hdr_ready]
set_input_delay {*}$core -min $header_ready_min [get_ports hdr_ready]

# register port from the ring node in the spine
set_input_delay {*}$core -max 300 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -min $register_port_min [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core -max 300 [get_ports {cfg_ack cfg_rdata[*] cfg_error}]
set_output_delay {*}$core -min 0 [get_ports {cfg_ack cfg_rdata[*] cfg_error}]

# reset from the top's reset pipeline
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min $reset_min [get_ports rst_n]

# scan
# scan ports take 45% of the core period, the top's 40% and its wiring to the lane,
# which is 4.5 ns in shift and 428 ps in func
set scan_budget [expr {9 * [get_property [get_clocks core_clk] period] / 20.0}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
