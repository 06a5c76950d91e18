# Tile grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6 for the top's M7
source flow/scripts/open.tcl
open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
    -pitch $::env(M5_STRAP_PITCH_UM) -offset $::env(M5_STRAP_OFFSET_UM)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
    -pitch $::env(M6_STRAP_PITCH_UM) -offset $::env(M6_STRAP_OFFSET_UM)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $level/4_pdn.odb
