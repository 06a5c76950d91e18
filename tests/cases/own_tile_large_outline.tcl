# The tile floorplanned again at a square outline of 95 x 95 um, too large
# for its cells. The outline check must reject it on the utilization floor.
read_db $::env(INPUT_DB)
initialize_floorplan -die_area {0 0 95 95} -core_area {1.08 1.08 93.92 93.92} -site asap7sc7p5t
write_db $::env(OUTPUT_DB)
