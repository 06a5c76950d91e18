# A tile whose capsule valid pin has been moved to the east edge, and whose
# last capsule data pin has slid below the northern span of the west edge.
# The floorplan check must reject it.
read_db $::env(INPUT_DB)
place_pin -pin_name cap_valid -layer M4 -location {88 60} -force_to_die_boundary
place_pin -pin_name {cap_data[0]} -layer M4 -location {0 30} -force_to_die_boundary
write_db $::env(OUTPUT_DB)
