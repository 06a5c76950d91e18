# Deliberate bad input for the global placement check: the tile's own
# constraints and one exception on a port the tile does not have.
source constraints/scp_tile.func.sdc
set_false_path -from [get_ports cap_vlaid]
