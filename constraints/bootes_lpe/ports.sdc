set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

foreach port {0 1 2 3} {
  # descriptors and packet-buffer streams, west edge
  set west [get_ports -filter "direction == input" "desc${port}_* pb${port}_*"]
  set_input_delay {*}$core -max 475 $west
  set_input_delay {*}$core -min 0 $west
  set_output_delay {*}$core -max 475 [get_ports "desc${port}_ready pb${port}_ready"]
  set_output_delay {*}$core -min 0 [get_ports "desc${port}_ready pb${port}_ready"]

  # MAC streams, east edge
  set east [get_ports -filter "direction == output" mac${port}_*]
  set_output_delay {*}$core -max 380 $east
  set_output_delay {*}$core -min 0 $east
  set_input_delay {*}$core -max 380 [get_ports mac${port}_ready]
  set_input_delay {*}$core -min 0 [get_ports mac${port}_ready]
}

# register ring, south edge
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan, south edge
# scan ports take 40% of their chain's clock period, which is the specification's 4 ns
# in shift and 381 ps in func, where the chain ends carry no data (chain 11 is on ring_clk)
set core_scan [expr {2 * [get_property [get_clocks core_clk] period] / 5.0}]
set ring_scan [expr {2 * [get_property [get_clocks ring_clk] period] / 5.0}]
set core_in [delete_from_list [get_ports {scan_en scan_in[*]}] [get_ports {scan_in[11]}]]
set core_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[11]}]]
set_input_delay {*}$core -max $core_scan $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $core_scan $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$ring -max $ring_scan [get_ports {scan_in[11]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring -max $ring_scan [get_ports {scan_out[11]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[11]}]

# resets, south edge
# both resets are asynchronous and reach lpe_reset_sync chains only, so one core period
# bounds their wiring and hold is not checked, since the first stage may take either value
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 952 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
