# Top pins: network side on the west edge, storage side on the east, APB on
# the north and clock, reset and test on the south
import os
import re
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
width = block.getDieArea().dx() / dbu
height = block.getDieArea().dy() / dbu
corner = 2.0


def natural(bterm):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bterm.getName())
    return (match[1], int(match[2])) if match else (bterm.getName(), -1)


ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
widths = {}
for name in ports:
    base, index = natural(ports[name])
    widths[base] = max(widths.get(base, 0), index + 1)


def slice_of(bterm, slices):
    base, index = natural(bterm)
    return index // max(widths[base] // slices, 1) if index >= 0 else 0


def tracks(layer, edge, first, last):
    grid = block.findTrackGrid(db.getTech().findLayer(layer))
    positions = [p / dbu for p in (grid.getGridX() if edge in ("north", "south") else grid.getGridY())]
    if last - first < 0.1:
        first, last = first - 0.5, last + 0.5
    return [p for p in positions if first <= p <= last]


placed = set()


def place(members, edge, layer, first, last, label):
    free = tracks(layer, edge, first, last)
    if len(members) == 1:
        free = [min(free, key=lambda p: abs(p - (first + last) / 2))]
    elif len(free) < 2 * len(members) - 1:
        raise SystemExit(f"pins: {len(members)} {label} pins do not fit between {first:.1f} and {last:.1f} um")
    step = (len(free) - 1) / max(len(members) - 1, 1)
    for index, bterm in enumerate(members):
        along = free[round(index * step)]
        x, y = {"north": (along, height), "south": (along, 0.0), "west": (0.0, along), "east": (width, along)}[edge]
        design.evalTclString(f"place_pin -pin_name {{{bterm.getName()}}} -layer {layer} "
                             f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
        placed.add(bterm.getName())
    print(f"pins: {len(members)} {label} pins on the {edge} edge, {layer}, {first:.1f} to {last:.1f} um")


def matching(pattern):
    members = sorted((b for name, b in ports.items() if name not in placed and re.match(pattern, name)), key=natural)
    if not members:
        raise SystemExit(f"pins: no port matches {pattern}")
    return members


# Side edges hold one segment a tile, bottom row from the bottom and top row
# from the top, so each tile's pins sit level with its row; the completion
# egress takes the middle of the west edge, level with the spine.
def side(edge, pattern, middle_pattern=None):
    members = matching(pattern)
    segments = [(f"tile {k}", [b for b in members if slice_of(b, 8) == k]) for k in (0, 1, 2, 3)]
    if middle_pattern:
        segments.append(("completion egress", matching(middle_pattern)))
    segments += [(f"tile {k}", [b for b in members if slice_of(b, 8) == k]) for k in (7, 6, 5, 4)]
    if len(members) != sum(len(group) for label, group in segments if label.startswith("tile")):
        raise SystemExit(f"pins: {pattern} ports do not split into eight tile slices")
    total = sum(len(group) for _, group in segments)
    position = corner
    for label, group in segments:
        length = (height - 2 * corner) * len(group) / total
        place(group, edge, "M4", position, position + length - 0.5, label)
        position += length


side("west", r"cap_", r"cqe_")
side("east", r"(dsc|stc)_")

# APB on the north edge within the channel between columns 1 and 2 (about
# 10 um wide, centred on the die), so that its wires run straight down the
# channel. Spread over 40 um they ran along the die's 2.8 um north margin
# over the tiles to reach it, and overflowed there (top-grt-05).
place(matching(r"(apb_|pclk$|presetn$)"), "north", "M5", width / 2 - 4.5, width / 2 + 4.5, "APB")

# clock at the centre of the south edge, reset and test either side of it
place(matching(r"clk$"), "south", "M5", width / 2, width / 2, "clock")

# Each tile's scan pin pairs on the south edge below its column, level with
# the tile's own scan pins, so that their wires run straight up over the
# bottom row on M7. From the edge's centre they ran up to 400 um to the
# outer columns' tiles and missed the functional mode's port budget by up
# to 152.7 ps (flat-02).
for k in range(8):
    tile = block.findInst(f"g_tile\\[{k}\\].u_tile")
    if tile is None:
        raise SystemExit(f"pins: no instance g_tile[{k}].u_tile")
    left = tile.getBBox().xMin() / dbu
    members = [ports[f"scan_{side}[{4 * k + bit}]"] for side in ("in", "out") for bit in range(4)]
    offset = 62.0 if k < 4 else 73.0
    place(members, "south", "M5", left + offset, left + offset + 10.0, f"tile {k} scan")
rest = matching(r".")
half = len(rest) // 2
# within 10 um of the clock, clear of the tiles' scan pins below column 1
place(rest[:half], "south", "M5", width / 2 - 10, width / 2 - 1, "reset and test")
place(rest[half:], "south", "M5", width / 2 + 1, width / 2 + 10, "reset and test")

design.writeDb(os.environ["OUTPUT_DB"])
