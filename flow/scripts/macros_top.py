# Tiles in two rows facing the spine, SRAMs in two facing groups at its centre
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
west = (die_width - 3 * pitch - tile_width) / 2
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

design.writeDb(os.environ["OUTPUT_DB"])
