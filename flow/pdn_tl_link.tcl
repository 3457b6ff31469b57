set_thread_count $::env(THREADS)

read_db $::env(OUT)/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid: rails on M1 and M2, M5 and M6 straps, supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# window macros
# Upright, their M4 rails run east-west, so M5 straps across each macro join them and
# carry the supply up to the M6 straps.
define_pdn_grid -name window -voltage_domains CORE -macro -orient {R0 MY} \
  -cells {fakeram_256x64 fakeram7_256x34} -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid window -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid window -layers {M4 M5}
add_pdn_connect -grid window -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)/pdn.odb
