source $::env(PROJECT_FLOW)/scripts/query.tcl

source $::env(PIN_PLACEMENT_TCL)
set missing [unplaced_ports]
if {[llength $missing] > 0} {
  utl::error FLW 902 "[llength $missing] ports have no pin: [lrange $missing 0 20]"
}

source $::env(PROJECT_FLOW)/scripts/scan_swap.tcl
