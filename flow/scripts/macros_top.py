# Tiles in two rows facing the spine, SRAMs in two facing groups level with
# columns 2 and 3, and every channel between tiles blocked for cells
import math
import os
import re
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die_width = block.getDieArea().dx() / dbu
die_height = block.getDieArea().dy() / dbu


def place(inst, x, y, orientation):
    design.evalTclString(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                         f"-orientation {orientation}")
    box = inst.getBBox()
    print(f"macros: {inst.getName()} {orientation} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")


# tiles: tile k sits in column k % 4 and row k / 4
tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "scp_tile"]
tiles.sort(key=lambda inst: int(re.search(r"\[(\d+)\\?\]", inst.getName())[1]))
if len(tiles) != 8:
    raise SystemExit(f"macros: expected 8 tiles, found {len(tiles)}")
tile_width = tiles[0].getMaster().getWidth() / dbu
tile_height = tiles[0].getMaster().getHeight() / dbu
pitch = float(os.environ["TILE_COLUMN_PITCH_UM"])
spine = float(os.environ["SPINE_HEIGHT_UM"])
# The first column stands on a common multiple of the M3 and M5 track
# pitches, like the tile's own origin, and the pitch is one too.
tech_db = block.getTech()
grid = 1
for layer in ("M3", "M5"):
    layer_pitch = tech_db.findLayer(layer).getPitch()
    grid = grid * layer_pitch // math.gcd(grid, layer_pitch)
if round(pitch * dbu) % grid:
    raise SystemExit(f"macros: the column pitch {pitch} um is no multiple of {grid / dbu} um (M3 and M5 tracks)")
west = -(-round((die_width - 3 * pitch - tile_width) / 2 * dbu) // grid) * grid / dbu
bottom = (die_height - 2 * tile_height - spine) / 2
if west < 0 or bottom < 0:
    raise SystemExit(f"macros: tiles and spine do not fit the {die_width} x {die_height} um die")
spine_low = bottom + tile_height
spine_high = spine_low + spine

# The top row is mirrored about its x axis, so every tile's north edge faces the spine.
for k, tile in enumerate(tiles):
    row, column = divmod(k, 4)
    place(tile, west + column * pitch, bottom if row == 0 else spine_high, "R0" if row == 0 else "MX")

# SRAMs: each group is an MY macro, a logic column and an R0 macro, so both
# pin edges face the column. One group stands in the spine level with
# column 2's centre and one level with column 3's, each clear of the channel
# mouths where tile pins come out, with the arbiter and read mux between
# them (plan, "Changes after the first full pass", C1). At the spine's
# centre the groups stood where the most stream wires cross, and over a
# macro only M6 passes (top-route-04).
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"),
               key=lambda inst: inst.getName())
if len(srams) != 4:
    raise SystemExit(f"macros: expected 4 SRAMs, found {len(srams)}")
sram_width = srams[0].getMaster().getWidth() / dbu
sram_height = srams[0].getMaster().getHeight() / dbu
column = float(os.environ["SRAM_COLUMN_UM"])
group = 2 * sram_width + column
sram_y = (spine_low + spine_high - sram_height) / 2
mouth = float(os.environ["SRAM_MOUTH_CLEARANCE_UM"])
for index, sram in enumerate(srams):
    side, position = divmod(index, 2)
    tile_left = west + (2 + side) * pitch
    group_left = tile_left + (tile_width - group) / 2
    # clear of the mouths of the channels either side of the tile column
    if group_left < tile_left + mouth or group_left + group > tile_left + tile_width - mouth:
        raise SystemExit(f"macros: the SRAM group level with column {2 + side} comes within {mouth} um "
                         f"of a channel mouth")
    x = group_left if position == 0 else group_left + sram_width + column
    place(sram, x, sram_y, "MY" if position == 0 else "R0")

for inst in tiles + srams:
    inst.setPlacementStatus("FIRM")

# Root of the clock's H-tree at the spine centre: a soft blockage keeps it
# free of logic during global placement.
root = 4.0
odb.dbBlockage_create(block, int((die_width / 2 - root) * dbu), int(spine_low * dbu),
                      int((die_width / 2 + root) * dbu), int(((spine_low + spine_high) / 2 + root) * dbu)).setSoft()
print("macros: soft blockage on the clock root")

# A plain channel holds no cell: every channel between two tiles of a row
# is blocked between the tiles' facing edges, so that the clock trunk, the
# APB wires and the streams into the tiles' side pins pass through it as
# wires alone, and their cells stand in the spine or at the die's edges.
# The rows there are cut as well, so that the tap stage puts no tap or end
# cap inside a channel. The die's margins above and below the tile rows
# stay open, for the buffers of the north and south ports.
blocked = []
for row_tiles in (tiles[:4], tiles[4:]):
    y_low = min(t.getBBox().yMin() for t in row_tiles) / dbu
    y_high = max(t.getBBox().yMax() for t in row_tiles) / dbu
    for c in range(3):
        x_low, x_high = west + c * pitch + tile_width, west + (c + 1) * pitch
        odb.dbBlockage_create(block, int(x_low * dbu), int(y_low * dbu), int(x_high * dbu), int(y_high * dbu))
        blocked.append(tuple(int(v * dbu) for v in (x_low, y_low, x_high, y_high)))
    print(f"macros: hard blockages in the channels 0-1, 1-2 and 2-3, {y_low:.2f} to {y_high:.2f} um")

cut = 0
for row in list(block.getRows()):
    box = row.getBBox()
    holes = sorted((x0, x1) for x0, y0, x1, y1 in blocked if box.yMin() < y1 and box.yMax() > y0)
    if not holes:
        continue
    site, origin_x, origin_y = row.getSite(), box.xMin(), box.yMin()
    step, orient, name = row.getSpacing(), row.getOrient(), row.getName()
    pieces, start = [], origin_x
    for x0, x1 in holes:
        pieces.append((start, origin_x + (x0 - origin_x) // step * step))
        start = origin_x + -(-(x1 - origin_x) // step) * step
    pieces.append((start, box.xMax()))
    odb.dbRow_destroy(row)
    for index, (x0, x1) in enumerate(pieces):
        if x1 - x0 >= step:
            odb.dbRow_create(block, f"{name}_{index}", site, x0, origin_y, orient, "HORIZONTAL", (x1 - x0) // step, step)
    cut += 1
print(f"macros: {cut} rows cut at the channel blockages")

# No rows in the north margin: APB logic placed there beside its pins filled
# the six rows above the channel mouth, and the clock tree's buffers could
# not be legalized (DPL-0036). APB's cells stand in the spine at the
# channel's mouth, and its wires run down the channel.
top_row = max(t.getBBox().yMax() for t in tiles)
margin_rows = [row for row in block.getRows() if row.getBBox().yMin() >= top_row]
for row in margin_rows:
    odb.dbRow_destroy(row)
print(f"macros: {len(margin_rows)} rows removed from the north margin")

design.writeDb(os.environ["OUTPUT_DB"])
