# Filler cells on the routed database
source flow/scripts/open.tcl
open_stage

# Fillers carry only rails, so they go in after routing. Both threshold
# voltages are needed, since an SLVT cell's implant must meet an SLVT
# filler's. The names are globs: a regular expression matched no master
# and lost a routed tile.
filler_placement {DECAPx*_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}
global_connect
check_placement

write_db $level/7_2_route.odb
