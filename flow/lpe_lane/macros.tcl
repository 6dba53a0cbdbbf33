source $::env(PROJECT_FLOW)/scripts/query.tcl

set next_hop [macros_of fakeram_256x64 *]
set tunnel [macros_of fakeram_256x128 *tun*]
set adjacency [macros_of fakeram_256x128 *adj*]
expect_count "next-hop banks" $next_hop 4
expect_count "tunnel banks" $tunnel 2
expect_count "adjacency bank" $adjacency 1

lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set macro_width 16.72

# flush with the core's north edge, with the macros' M4 pins on the M4 track grid
set short_y [expr {floor(($core_y1 - 42.0) / 0.048) * 0.048}]
set tall_y [expr {floor(($core_y1 - 84.0) / 0.048) * 0.048}]

# macros stand in pairs whose pin edges face one read channel (MY turns the pins east);
# the channel holds the read register, SEC-DED decode and select of both banks
set next_hop_channel 10.0
set tunnel_channel 12.0

set x $core_x0
place_macro -macro_name [lindex $next_hop 0] -location [list $x $short_y] -orientation MY
set x [expr {$x + $macro_width + $next_hop_channel}]
place_macro -macro_name [lindex $next_hop 1] -location [list $x $short_y] -orientation R0
set x [expr {$x + $macro_width}]
place_macro -macro_name [lindex $next_hop 2] -location [list $x $short_y] -orientation MY
set x [expr {$x + $macro_width + $next_hop_channel}]
place_macro -macro_name [lindex $next_hop 3] -location [list $x $short_y] -orientation R0
set x [expr {$x + $macro_width}]

# the tunnel loop (read data, correction, select, address) closes inside its channel
place_macro -macro_name [lindex $tunnel 0] -location [list $x $tall_y] -orientation MY
set x [expr {$x + $macro_width + $tunnel_channel}]
place_macro -macro_name [lindex $tunnel 1] -location [list $x $tall_y] -orientation R0
set x [expr {$x + $macro_width}]

# adjacency pins face the stack builder in the east part
place_macro -macro_name [lindex $adjacency 0] -location [list $x $tall_y] -orientation MY
