set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# standard cells first, since the first library sets the time unit
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_CELL_LEFS)

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# every flop holds its source's value, so the scan twins and the equivalence checker see true names
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# low-leakage twin first, fast twin only where a path needs it
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

set rtl_options [list -top $top -include $::env(SYNTH_INCLUDE)]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

foreach constraints $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SYNTH_SDC_HELPERS) $constraints
}

# the stages guide the equivalence proof and leave the netlist unchanged
synthesize -effort $::env(SYNTH_EFFORT) -stages [file dirname $out]/stages

report_results
report_estimate -path_count 2
report_cell_usage -flat

write_netlist $out
write_register_record [file rootname $out].registers.tsv
