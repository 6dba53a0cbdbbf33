add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top cells: M1 and M2 rails, M5 straps in the bands and channels, M6 and M7 over the die;
# the M7 straps are the top's supply pins, where the chip's M8 straps will land
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.264 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.288 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 8.64 -offset 2.16
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default V6 arrays stand 34 nm apart and the rules want 45, so every M6 to M7
# connection, the editor's too, gets its own cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# lanes: their M5 supply straps meet the top's M6 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lpe_lane -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M5 M6}

# editor: its M6 supply straps meet the top's M7 straps
define_pdn_grid -name editor -voltage_domains CORE -macro -cells lpe_editor -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid editor -layers {M6 M7} -cut_pitch {0.34 0.08}
