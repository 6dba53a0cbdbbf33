source $::env(PROJECT_FLOW)/scripts/scan_stitch.tcl
source $::env(PROJECT_FLOW)/scripts/port_buffers.tcl
