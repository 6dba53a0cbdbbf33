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

# The 84 um banks leave only an 18 um strip below them, and no horizontal layer
# crosses a macro below M5. They stand at the west end, so that no bus has to
# pass them on its way to the header pins on the east edge.
set tunnel_channel 20.0
set adjacency_channel 8.0
set next_hop_channel 10.0

# the tunnel loop (read data, correction, select, address) closes inside its channel,
# which carries the pins of both banks (MY turns the pins east)
set x $core_x0
place_macro -macro_name [lindex $tunnel 0] -location [list $x $tall_y] -orientation MY
set x [expr {$x + $macro_width + $tunnel_channel}]
place_macro -macro_name [lindex $tunnel 1] -location [list $x $tall_y] -orientation R0
set x [expr {$x + $macro_width}]

# The adjacency bank is turned over as well (R180), so its write data pins sit
# low on its east edge. Upright, the write bus that it shares with the tunnel
# banks took the short way over the banks' north ends and overflowed there.
place_macro -macro_name [lindex $adjacency 0] -location [list $x $tall_y] -orientation R180
set x [expr {$x + $macro_width + $adjacency_channel}]

# next-hop banks in pairs whose pin edges face one read channel, above the
# contexts and the stack builder in the east part
place_macro -macro_name [lindex $next_hop 0] -location [list $x $short_y] -orientation MY
set x [expr {$x + $macro_width + $next_hop_channel}]
place_macro -macro_name [lindex $next_hop 1] -location [list $x $short_y] -orientation R0
set x [expr {$x + $macro_width}]
place_macro -macro_name [lindex $next_hop 2] -location [list $x $short_y] -orientation MY
set x [expr {$x + $macro_width + $next_hop_channel}]
place_macro -macro_name [lindex $next_hop 3] -location [list $x $short_y] -orientation R0

