add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, M5 straps, and M6 straps that are the editor's supply pins
define_pdn_grid -name editor -voltage_domains CORE -pins M6
add_pdn_stripe -grid editor -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid editor -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid editor -layer M5 -width 0.216 -spacing 0.264 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid editor -layer M6 -width 0.288 -spacing 0.288 -pitch 4.32 -offset 1.08
add_pdn_connect -grid editor -layers {M1 M2}
add_pdn_connect -grid editor -layers {M2 M5}
add_pdn_connect -grid editor -layers {M5 M6}
