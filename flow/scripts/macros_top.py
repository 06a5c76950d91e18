# Tiles in two rows facing the spine, SRAMs in two facing groups at its centre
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
# pin edges face the column. The groups stand either side of the spine centre.
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"),
               key=lambda inst: inst.getName())
if len(srams) != 4:
    raise SystemExit(f"macros: expected 4 SRAMs, found {len(srams)}")
sram_width = srams[0].getMaster().getWidth() / dbu
sram_height = srams[0].getMaster().getHeight() / dbu
column = float(os.environ["SRAM_COLUMN_UM"])
gap = float(os.environ["SRAM_GROUP_GAP_UM"])
group = 2 * sram_width + column
sram_y = (spine_low + spine_high - sram_height) / 2
for index, sram in enumerate(srams):
    side, position = divmod(index, 2)
    group_left = die_width / 2 - gap / 2 - group if side == 0 else die_width / 2 + gap / 2
    x = group_left if position == 0 else group_left + sram_width + column
    place(sram, x, sram_y, "MY" if position == 0 else "R0")

for inst in tiles + srams:
    inst.setPlacementStatus("FIRM")

# The clock trunk runs up the channel between columns 1 and 2 from the south
# pin to the spine centre. Soft blockages keep that channel and the root
# free of logic during global placement.
channel_left = west + 2 * pitch - pitch + tile_width
channel_right = west + 2 * pitch
odb.dbBlockage_create(block, int(channel_left * dbu), 0, int(channel_right * dbu), int(spine_low * dbu)).setSoft()
root = 4.0
odb.dbBlockage_create(block, int((die_width / 2 - root) * dbu), int(spine_low * dbu),
                      int((die_width / 2 + root) * dbu), int(((spine_low + spine_high) / 2 + root) * dbu)).setSoft()
print(f"macros: soft blockages on the clock channel ({channel_left:.1f} to {channel_right:.1f} um) and the root")

# Over a tile the top routes only on M7, which runs north to south, so no
# wire can cross a tile row from east to west. Every tile pin lies within
# 20 um of the spine; beyond a pin zone of PIN_ZONE_UM from the spine, the
# channels between columns 0 and 1 and between columns 2 and 3 get hard
# blockages, so that no buffer lands where its nets would have to cross a
# tile. The channel between columns 1 and 2 is blocked so in its upper
# half only, where APB runs down to the spine: cells that placement had put
# there were driven from the channel between columns 0 and 1, over the top
# row's tiles (top-grt-05). Its lower half stays open for the clock trunk,
# under its soft blockage. The die's margins above and below the tile rows
# stay open too, for the buffers of the north and south ports.
# The rows there are cut as well, so that the tap stage puts no tap or
# end cap inside a blockage; the blocked bands run to the die's edges, since
# the short rows left in the margins above those channels met no strap.
zone = float(os.environ["PIN_ZONE_UM"])
bands = ((0.0, spine_low - zone), (spine_high + zone, die_height))
blocked = []
for band, (y_low, y_high) in enumerate(bands):
    for c in ((0, 2) if band == 0 else (0, 1, 2)):
        x_low, x_high = west + c * pitch + tile_width, west + (c + 1) * pitch
        odb.dbBlockage_create(block, int(x_low * dbu), int(y_low * dbu), int(x_high * dbu), int(y_high * dbu))
        blocked.append(tuple(int(v * dbu) for v in (x_low, y_low, x_high, y_high)))
    print(f"macros: hard blockages in the channels {', '.join(f'{c}-{c + 1}' for c in ((0, 2) if band == 0 else (0, 1, 2)))}, "
          f"{y_low:.1f} to {y_high:.1f} um")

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

design.writeDb(os.environ["OUTPUT_DB"])
