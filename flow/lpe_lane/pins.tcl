lassign [ord::get_die_area] x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set middle [expr {$width / 2}]

# headers leave on the east edge beside the stack builder
set header [concat [ports_matching {^hdr_(valid|ready|error)$}] [ports_matching {^hdr_len}] \
  [ports_matching {^hdr_pkt_len}] [ports_matching {^hdr_tag}] [ports_matching {^hdr_data}]]
place_edge_pins $header east M4 2.0 [expr {$height - 2.0}]

# south edge faces the spine: descriptors in the western third, clock in the middle,
# the register port east of it
set descriptor [concat [ports_matching {^desc_(valid|ready)$}] [ports_matching {^desc_data}]]
place_edge_pins $descriptor south M5 4.0 [expr {$middle - 12.0}]
place_edge_pins [ports_matching {^rst_n$}] south M5 [expr {$middle - 6.0}] [expr {$middle - 6.0}]
place_edge_pins [ports_matching {^core_clk$}] south M5 $middle $middle
place_edge_pins [ports_matching {^scan_en$}] south M5 [expr {$middle + 6.0}] [expr {$middle + 6.0}]
set register_port [concat [ports_matching {^cfg_(req|write|ack|error)$}] [ports_matching {^cfg_addr}] \
  [ports_matching {^cfg_wdata}] [ports_matching {^cfg_rdata}]]
place_edge_pins $register_port south M5 [expr {$middle + 10.0}] [expr {$width - 4.0}]

# each chain starts and ends on the south edge of its own half
place_edge_pins {scan_in[0]} south M5 1.0 1.0
place_edge_pins {scan_out[0]} south M5 [expr {$middle - 2.0}] [expr {$middle - 2.0}]
place_edge_pins {scan_in[1]} south M5 [expr {$middle + 2.0}] [expr {$middle + 2.0}]
place_edge_pins {scan_out[1]} south M5 [expr {$width - 1.0}] [expr {$width - 1.0}]
