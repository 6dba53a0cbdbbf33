add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 that are also the lane's supply pins
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.216 -spacing 0.264 -pitch 4.32 -offset 1.08
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# the M5 straps run on over the SRAMs and meet their M4 supply bars
# Where a strap covers only the end of a bar, the wide via does not fit and the
# fallback VIA45 array ends 33 nm from the wire on the SRAM's pin in the same
# row, under the deck's 40 nm (M4.S.2). Such crossings are left without a via.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_.*} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5} -dont_use_vias {^VIA45$}
