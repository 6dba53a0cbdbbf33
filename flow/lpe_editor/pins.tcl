lassign [ord::get_die_area] x0 y0 x1 y1
set height [expr {$y1 - $y0}]

# channel 0 is northmost, as lane 0 is in the north row; the register port, clock,
# reset and scan inputs take the middle of the west edge, which faces the spine
set quarter [expr {($height - 12.0) / 4.0}]
for {set c 0} {$c < 4} {incr c} {
  if {$c < 2} {
    set top [expr {$height - 1.0 - $c * $quarter}]
  } else {
    set top [expr {$height - 13.0 - $c * $quarter}]
  }
  set bottom [expr {$top - $quarter + 2.0}]

  set header [concat [ports_matching "^hdr${c}_(valid|ready|error)\$"] [ports_matching "^hdr${c}_len"] \
    [ports_matching "^hdr${c}_pkt_len"] [ports_matching "^hdr${c}_tag"] [ports_matching "^hdr${c}_data"]]
  place_edge_pins [lreverse $header] west M4 $bottom $top

  set stream [concat [ports_matching "^pb${c}_(valid|ready|sop|eop)\$"] [ports_matching "^pb${c}_empty"] \
    [ports_matching "^pb${c}_tag"] [ports_matching "^pb${c}_data"]]
  place_edge_pins [lreverse $stream] west M6 $bottom $top

  set mac [concat [ports_matching "^mac${c}_(valid|ready|sop|eop|error)\$"] [ports_matching "^mac${c}_empty"] \
    [ports_matching "^mac${c}_data"]]
  place_edge_pins [lreverse $mac] east M4 $bottom $top
}

set middle [expr {$height / 2.0}]
set control [concat [ports_matching {^core_clk$}] [ports_matching {^rst_n$}] [ports_matching {^scan_en$}] \
  {scan_in[0]} {scan_in[1]} [ports_matching {^cfg_(req|write|ack|error)$}] \
  [ports_matching {^cfg_addr}] [ports_matching {^cfg_wdata}] [ports_matching {^cfg_rdata}]]
place_edge_pins $control west M4 [expr {$middle - 5.0}] [expr {$middle + 5.0}]

# the chains run outward from the middle, one to each end
place_edge_pins {scan_out[0]} west M4 [expr {$height - 0.5}] [expr {$height - 0.5}]
place_edge_pins {scan_out[1]} west M4 0.5 0.5
