# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# The flow's constraints leave scan_en free, so that hold repair takes in the shift
# paths. Its setup paths are dropped here and in every later step, since both modes hold
# scan_en constant. At the functional clock those to the ring registers could never meet
# the crossing bound of one core period, which starts after the port's input delay.
set_false_path -setup -from [get_ports scan_en]

# nets into the partitions' clock pins
# The tree's double spacing left global routing one track short where a leaf net meets
# a lane's clock pin at the lane's edge, so these short nets take the default rule.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [[$inst findITerm core_clk] getNet] setNonDefaultRule NULL
  }
}

# tree and repairs on global routes
# On estimated wires the top's registers lay 16 ps apart and the lanes 10 ps early; on
# global routes the east side was 90 ps late and the lanes 40 ps early, which cost
# 10,000 hold buffers, most of them in the editor channel.
set_global_routing_layer_adjustment M2-M7 $::env(GLOBAL_ROUTE_ADJUSTMENT)
global_route -allow_congestion
estimate_parasitics -global_routing
source $::env(CLOCK_RETUNE_TCL)

# Chains again, now with the tree's leaves as the tree stands after its repair, so
# that a link crosses branches only where two leaf groups meet. The new links are
# routed before hold repair reads their wires.
global_route -start_incremental
source $::env(PROJECT_FLOW)/scripts/scan_stitch.tcl
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental

# partitions against the top's registers
# Each partition's clock pin gets buffers in front of it until its registers are as near
# the top's mean as one more buffer can bring them, in the offset expected once extracted.
source $::env(PROJECT_FLOW)/scripts/top_clock_latency.tcl
proc partition_offset {inst mean corner} {
  set pin [get_pins $inst/core_clk]
  set master [get_property [get_cells $inst] ref_name]
  set lib [lsearch -inline $::env([string toupper $corner]_LIB_FILES) */${master}_*.lib]
  set internal [internal_latency $lib core_clk [get_property $pin slew_max]]
  set arrival [pin_latency $pin core_clk $corner]
  set upstream [pin_latency [delay_chain_input $pin] core_clk $corner]
  routed_offset $upstream [expr {$arrival - $upstream}] $internal $mean
}

set mean [mean_register_latency core_clk slow]
foreach inst [lmap cell [get_cells -filter is_macro] {get_full_name $cell}] {
  set iterm [[$block findInst $inst] findITerm core_clk]
  lassign [lmap value [list [[$iterm getBBox] xMin] [[$iterm getBBox] yMin]] {expr {$value / 1000.0}}] pin_x pin_y
  set box [[$block findInst $inst] getBBox]
  if {abs($pin_y - [$box yMin] / 1000.0) < 1.0} {
    set location [list $pin_x [expr {$pin_y - 2.0}]]
  } elseif {abs($pin_y - [$box yMax] / 1000.0) < 1.0} {
    set location [list $pin_x [expr {$pin_y + 2.0}]]
  } else {
    set location [list [expr {$pin_x - 2.0}] $pin_y]
  }
  set offset [partition_offset $inst $mean slow]
  set before $offset
  set step 0.0
  set delays {}
  while {$offset + $step / 2.0 < 0.0 && [llength $delays] < 8} {
    lappend delays [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $inst/core_clk] \
      -location $location -buffer_name ${inst}_clock_delay -net_name ${inst}_clock_delay]
    estimate_parasitics -global_routing
    set previous $offset
    set offset [partition_offset $inst $mean slow]
    set step [expr {$offset - $previous}]

    # The first buffer goes in whenever the partition is early. It comes out again
    # if the partition was nearer the mean without it (the editor: -4.4 ps, then
    # +13.3 ps expected and +26.6 ps once extracted).
    if {abs($offset) > abs($previous)} {
      set buffer [$block findInst [get_full_name [lindex $delays end]]]
      set delays [lrange $delays 0 end-1]
      set upstream [[$buffer findITerm A] getNet]
      set downstream [[$buffer findITerm Y] getNet]
      foreach load [$downstream getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $upstream
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $downstream
      estimate_parasitics -global_routing
      set offset [partition_offset $inst $mean slow]
      break
    }
  }
  if {[llength $delays] > 0} {
    set_dont_touch $delays
  }
  utl::info FLW 972 [format "%s: %d delay buffers, expected offset when extracted %.1f ps before, %.1f ps after at SS" \
    $inst [llength $delays] $before $offset]
}

# partition inputs to their budgets at FF, under the late derate of clocks.sdc
source $::env(PROJECT_FLOW)/scripts/top_partition_budgets.tcl
set held [hold_partition_budgets fast $::env(FAST_LIB_FILES) 1.05]
utl::info FLW 974 "$held partition inputs held to their budgets"

# Some 4,000 west band ends need about 50 ps of hold at FF, since their inputs may
# arrive with the registers' mean clock. The kit's delay cells, which the flow bars
# with every other *xp* cell, give that in fewer cells than buffers do.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# partition outputs over the slew limit
# The editor's view drives its scan_out[0] at 329 ps against the limit of 320 ps, whatever
# the top hangs on it. The routed ECO buffered that net again in each of its six rounds and
# lost 57 ps of setup, so nets that only a partition can mend are kept as they are now.
with_output_to_variable violators {report_check_types -max_slew -violators}
foreach line [split $violators \n] {
  if {![regexp {^(\S+/\S+)\s} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [get_property $pin direction] eq "output"
      && [get_property [get_cells -of_objects $pin] is_macro]} {
    set net [get_nets -of_objects $pin]
    set_dont_touch $net
    utl::info FLW 973 "$name is over the slew limit, net [get_full_name $net] kept"
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
