# Tap cells, also cutting rows under macros
source flow/scripts/open.tcl
open_stage

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $::env(MACRO_ROW_HALO_UM) -halo_width_y $::env(MACRO_ROW_HALO_UM)

write_db $level/2_3_taps.odb
