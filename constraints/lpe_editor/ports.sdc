set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Earliest arrivals from the top's registers, after the registers' mean clock, at FF.
# The derivation is in the timing budgets document. The MAC ready inputs and the
# scan ports come straight from top ports and keep 0.
set header_min 0
set stream_min 100
set register_port_min 5
set reset_min 20

foreach channel {0 1 2 3} {
  # headers from the top's header registers
  set headers [get_ports -filter "direction == input" hdr${channel}_*]
  set_input_delay {*}$core -max 350 $headers
  set_input_delay {*}$core -min $header_min $headers
  set_output_delay {*}$core -max 450 [get_ports hdr${channel}_ready]
  set_output_delay {*}$core -min 0 [get_ports hdr${channel}_ready]

  # packet-buffer stream from the west band
  set stream [get_ports -filter "direction == input" pb${channel}_*]
  set_input_delay {*}$core -max 450 $stream
  set_input_delay {*}$core -min $stream_min $stream
  set_output_delay {*}$core -max 550 [get_ports pb${channel}_ready]
  set_output_delay {*}$core -min 0 [get_ports pb${channel}_ready]

  # MAC stream to the east ports
  set mac [get_ports -filter "direction == output" mac${channel}_*]
  set_output_delay {*}$core -max 460 $mac
  set_output_delay {*}$core -min 0 $mac
  set_input_delay {*}$core -max 460 [get_ports mac${channel}_ready]
  set_input_delay {*}$core -min 0 [get_ports mac${channel}_ready]
}

# register port from the ring node in the spine
set_input_delay {*}$core -max 300 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -min $register_port_min [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core -max 300 [get_ports {cfg_ack cfg_rdata[*] cfg_error}]
set_output_delay {*}$core -min 0 [get_ports {cfg_ack cfg_rdata[*] cfg_error}]

# reset from the top's reset pipeline
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min $reset_min [get_ports rst_n]

# scan
# scan ports take 45% of the core period, the top's 40% and its wiring to the editor,
# which is 4.5 ns in shift and 428 ps in func
set scan_budget [expr {9 * [get_property [get_clocks core_clk] period] / 20.0}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
