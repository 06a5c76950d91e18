# Nets against horizontal tracks on a vertical cut through each SRAM
import bisect
import math
import os
import sys
import odb

SRAM_MASTER = "fakeram_256x128"
TILE_MASTER = "scp_tile"
LAYERS = ("M2", "M4", "M6")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def name_of(inst):
    return inst.getName().replace("\\", "")


# inputs
path = os.environ.get("CHECK_DB", "")
if not os.path.isfile(path):
    fail(f"no database at '{path}'")
try:
    limit = float(os.environ.get("MAX_CUT_SHARE", "0.60"))
except ValueError:
    fail(f"MAX_CUT_SHARE '{os.environ['MAX_CUT_SHARE']}' is not a number")
if not 0 < limit <= 1:
    fail(f"MAX_CUT_SHARE {limit:g} is not a share of the tracks")

words = os.environ.get("ROUTE_ADJUSTMENTS", "").split()
if not words or len(words) % 2:
    fail(f"ROUTE_ADJUSTMENTS '{' '.join(words)}' is not a list of layer and adjustment pairs")

db = odb.dbDatabase.create()
odb.read_db(db, path)
if db.getChip() is None:
    fail(f"{path} holds no design")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

adjustments = {}
for layer_name, value in zip(words[0::2], words[1::2]):
    try:
        adjustments[layer_name] = float(value)
    except ValueError:
        fail(f"ROUTE_ADJUSTMENTS gives '{value}' for {layer_name}, not a number")
    if tech.findLayer(layer_name) is None or not 0 <= adjustments[layer_name] < 1:
        fail(f"ROUTE_ADJUSTMENTS gives {value} for {layer_name}, not a routing layer and a share below 1")

layers = {}
for layer_name in LAYERS:
    layer = tech.findLayer(layer_name)
    if layer is None or layer.getDirection() != "HORIZONTAL":
        fail(f"{layer_name} is not a horizontal layer of the technology")
    grid = block.findTrackGrid(layer)
    if grid is None:
        fail(f"{path} has no track grid on {layer_name}")
    tracks = [y for y in grid.getGridY() if die.yMin() <= y <= die.yMax()]
    if not tracks:
        fail(f"{path} has no {layer_name} tracks over the die")
    layers[layer_name] = (layer, sorted(tracks))

# macros and tile rows
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER),
               key=lambda inst: inst.getBBox().xMin())
if len(srams) != 4:
    fail(f"{path} holds {len(srams)} instances of {SRAM_MASTER}, not four")

rows = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == TILE_MASTER:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
if sorted(len(row) for row in rows.values()) != [4, 4]:
    fail(f"{path} does not hold eight tiles in two rows of four")
south, north = (rows[y] for y in sorted(rows))
spine_bottom = max(inst.getBBox().yMax() for inst in south)
spine_top = min(inst.getBBox().yMin() for inst in north)

# crossing guides
guides = {layer_name: [] for layer_name in LAYERS}
routed = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    net_guides = net.getGuides()
    if not net_guides:
        continue
    routed += 1
    for guide in net_guides:
        layer_name = guide.getLayer().getName()
        if layer_name in guides:
            box = guide.getBox()
            guides[layer_name].append((box.xMin(), box.xMax(), (box.yMin() + box.yMax()) / 2, net.getId()))
if routed == 0:
    fail(f"no net in {path} has global-routing guides, so it was not globally routed")

gcell_grid = block.getGCellGrid()
gcell_lines = sorted(gcell_grid.getGridX()) if gcell_grid is not None else []


def one_gcell(left, right):
    return bisect.bisect_right(gcell_lines, left) == bisect.bisect_left(gcell_lines, right)


# A shape blocks every track whose wire, at the layer's minimum width, would
# come closer to it than the spacing that the layer's table asks for beside
# a shape of that width over that run. Without this bloat the track at 64 nm
# beside a 288 nm M6 strap reads free, though it needs 72 nm from the strap.
shapes = {layer_name: [] for layer_name in LAYERS}


def add_shape(layer_name, x_min, y_min, x_max, y_max, source):
    if layer_name in shapes:
        shapes[layer_name].append((x_min, y_min, x_max, y_max, source))


def master_shapes(master):
    found = []
    for obstruction in master.getObstructions():
        found.append((obstruction.getTechLayer(), obstruction))
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            for mpin in mterm.getMPins():
                found += [(box.getTechLayer(), box) for box in mpin.getGeometry()]
    return [(layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for layer, box in found if layer is not None and layer.getName() in shapes]


by_master = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in by_master:
        by_master[master.getName()] = master_shapes(master)
    if not inst.isPlaced():
        continue
    transform = inst.getTransform()
    for layer_name, x_min, y_min, x_max, y_max in by_master[master.getName()]:
        corners = [odb.Point(x_min, y_min), odb.Point(x_max, y_max)]
        for corner in corners:
            transform.apply(corner)
        xs = sorted(corner.x() for corner in corners)
        ys = sorted(corner.y() for corner in corners)
        add_shape(layer_name, xs[0], ys[0], xs[1], ys[1], master.getName())

for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia():
                add_shape(wire.getTechLayer().getName(), wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax(), "top grid")

for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    layer = box.getTechLayer()
    if layer is not None:
        add_shape(layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "top obstructions")


def blocked_tracks(layer_name, x):
    layer, tracks = layers[layer_name]
    half_width = layer.getWidth() / 2
    blocked = set()
    sources = {}
    for x_min, y_min, x_max, y_max, source in shapes[layer_name]:
        if not x_min <= x <= x_max:
            continue
        bloat = layer.getSpacing(min(x_max - x_min, y_max - y_min), x_max - x_min) + half_width
        first = bisect.bisect_right(tracks, y_min - bloat)
        last = bisect.bisect_left(tracks, y_max + bloat)
        for i in range(first, last):
            if i not in blocked:
                blocked.add(i)
                sources[source] = sources.get(source, 0) + 1
    return blocked, sources


def crossing_guides(layer_name, x, y_min, y_max):
    return [(left, right, net) for left, right, y, net in guides[layer_name] if left < x < right and y_min < y < y_max]


def table(x, y_min, y_max, heading, details):
    print(f"  {heading}")
    print(f"    {'layer':<6}{'adjust':>7}{'tracks':>8}{'blocked':>9}{'free':>7}{'capacity':>10}{'nets':>7}{'share':>8}")
    capacity_total = 0
    nets_total = set()
    crossings = []
    notes = []
    for layer_name in LAYERS:
        tracks = [y for y in layers[layer_name][1] if y_min < y < y_max]
        blocked, sources = blocked_tracks(layer_name, x)
        blocked = [i for i in blocked if y_min < layers[layer_name][1][i] < y_max]
        free = len(tracks) - len(blocked)
        adjustment = adjustments.get(layer_name, 0.0)
        capacity = free * (1 - adjustment)
        crossing = crossing_guides(layer_name, x, y_min, y_max)
        nets = {net for left, right, net in crossing}
        crossings += crossing
        capacity_total += capacity
        nets_total |= nets
        share = f"{100 * len(nets) / capacity:7.1f}%" if capacity else "   none"
        print(f"    {layer_name:<6}{adjustment:>7.2f}{len(tracks):>8}{len(blocked):>9}{free:>7}{capacity:>10.1f}"
              f"{len(nets):>7}{share:>8}")
        if details:
            notes.append(f"{layer_name} " + ", ".join(f"{count} by {source}" for source, count in sorted(sources.items())))
    share = len(nets_total) / capacity_total if capacity_total else math.inf
    print(f"    {'total':<6}{'':>7}{'':>8}{'':>9}{'':>7}{capacity_total:>10.1f}{len(nets_total):>7}{100 * share:>7.1f}%")
    if details:
        print("    blocked tracks: " + "; ".join(notes))
        wide = {net for left, right, net in crossings if not one_gcell(left, right)}
        print(f"    {len(crossings)} guides cross the cut; {len(nets_total - wide)} nets cross it only in guides"
              f" one gcell wide" + ("" if gcell_lines else " (no gcell grid, so every guide is taken as one)"))
    return share, len(nets_total), capacity_total


failures = 0
print(f"cut crossings on {path}: {routed} nets with guides, adjustments {' '.join(words)}")
for sram in srams:
    box = sram.getBBox()
    x = (box.xMin() + box.xMax()) / 2
    print(f"cut through {name_of(sram)} at x = {x / dbu:.3f} um")
    share, nets, capacity = table(x, -math.inf, math.inf, "whole die height, tile rows included", True)
    table(x, spine_bottom, spine_top,
          f"spine alone, y = {spine_bottom / dbu:.3f} to {spine_top / dbu:.3f} um, for information", False)
    passed = share <= limit
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  cut at x = {x / dbu:.3f} um through {name_of(sram)}: "
          f"{nets} nets on {capacity:.1f} tracks, {100 * share:.1f}%, at most {100 * limit:g}%")

print(f"scp_top: {failures} SRAM cut(s) over {100 * limit:g}% of their tracks" if failures
      else "scp_top: every SRAM cut within its share of tracks")
sys.exit(1 if failures else 0)
