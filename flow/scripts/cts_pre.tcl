# The platform prices clock wires at 51 ohm/um, which is a thin layer. The tree
# is routed mostly on M5 (19 ohm/um), so estimate it as M5.
set_wire_rc -clock -layer M5

# The SRAM clock pins stay on core_clk. The tree builder balances them with the
# flops as plain sinks (within 10 ps after the tree), and clock_report.tcl fails
# the stage if that changes.

# tree cells and bounds
source $::env(CTS_TOOL_TCL)
