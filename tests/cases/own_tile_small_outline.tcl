# The tile floorplanned again at an oblong outline of 86.16 x 74.16 um, too
# small for its cells and far from square. The outline check must reject it.
read_db $::env(INPUT_DB)
initialize_floorplan -die_area {0 0 86.16 74.16} -core_area {1.08 1.08 85.08 73.08} -site asap7sc7p5t
write_db $::env(OUTPUT_DB)
