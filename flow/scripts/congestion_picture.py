# Routing demand against free tracks on a global route, as boxes for congestion_image.py
import bisect
import os
import sys
import numpy
import odb

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
BANDS = (0.5, 0.7, 0.85, 1.0)


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# inputs
path = os.environ.get("INPUT_DB", "")
output = os.environ.get("OUTPUT_SHAPES", "")
if not os.path.isfile(path):
    fail(f"no database at '{path}'")
if not output:
    fail("OUTPUT_SHAPES names no file")
try:
    bin_um = float(os.environ.get("BIN_UM", "5"))
except ValueError:
    fail(f"BIN_UM '{os.environ['BIN_UM']}' is not a number")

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

# Bins are whole gcells, so that a guide one gcell tall falls in one row of bins.
gcell_grid = block.getGCellGrid()
if gcell_grid is None or len(gcell_grid.getGridX()) < 2:
    fail(f"{path} has no gcell grid, so it was not globally routed")
gcell = sorted(gcell_grid.getGridX())[1] - sorted(gcell_grid.getGridX())[0]
gcells_per_bin = max(1, round(bin_um * dbu / gcell))
bin_size = gcell * gcells_per_bin
x_edges = numpy.append(numpy.arange(die.xMin(), die.xMax(), bin_size), die.xMax())
y_edges = numpy.append(numpy.arange(die.yMin(), die.yMax(), bin_size), die.yMax())
columns = len(x_edges) - 1
rows = len(y_edges) - 1

# guides
guides = {layer_name: [] for layer_name in HORIZONTAL + VERTICAL}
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
            guides[layer_name].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if routed == 0:
    fail(f"no net in {path} has global-routing guides, so it was not globally routed")

# Layers and their tracks, within the routing layers that global routing was given
lowest = block.getMinRoutingLayer()
highest = block.getMaxRoutingLayer()
layers = {}
for layer_name in HORIZONTAL + VERTICAL:
    layer = tech.findLayer(layer_name)
    direction = "HORIZONTAL" if layer_name in HORIZONTAL else "VERTICAL"
    if layer is None or layer.getDirection() != direction:
        fail(f"{layer_name} is not a {direction.lower()} layer of the technology")
    if highest > 0 and not lowest <= layer.getRoutingLevel() <= highest:
        continue
    grid = block.findTrackGrid(layer)
    if grid is None:
        continue
    if direction == "HORIZONTAL":
        tracks = [y for y in grid.getGridY() if die.yMin() <= y <= die.yMax()]
    else:
        tracks = [x for x in grid.getGridX() if die.xMin() <= x <= die.xMax()]
    if tracks:
        layers[layer_name] = (layer, sorted(tracks))
for group in (HORIZONTAL, VERTICAL):
    if not any(layer_name in layers for layer_name in group):
        fail(f"{path} has no tracks on {', '.join(group)}")

# blocking shapes: macro obstructions and supply pins, special wires and their vias, top obstructions
shapes = {layer_name: [] for layer_name in layers}


def add_shape(layer, x_min, y_min, x_max, y_max):
    if layer is not None and layer.getName() in shapes:
        shapes[layer.getName()].append((x_min, y_min, x_max, y_max))


def master_shapes(master):
    found = [(obstruction.getTechLayer(), obstruction) for obstruction in master.getObstructions()]
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            for mpin in mterm.getMPins():
                found += [(box.getTechLayer(), box) for box in mpin.getGeometry()]
    return [(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for layer, box in found if layer is not None and layer.getName() in shapes]


by_master = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in by_master:
        by_master[master.getName()] = master_shapes(master)
    if not inst.isPlaced() or not by_master[master.getName()]:
        continue
    transform = inst.getTransform()
    for layer, x_min, y_min, x_max, y_max in by_master[master.getName()]:
        corners = [odb.Point(x_min, y_min), odb.Point(x_max, y_max)]
        for corner in corners:
            transform.apply(corner)
        xs = sorted(corner.x() for corner in corners)
        ys = sorted(corner.y() for corner in corners)
        add_shape(layer, xs[0], ys[0], xs[1], ys[1])

via_boxes = {}
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia():
                add_shape(wire.getTechLayer(), wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax())
                continue
            via = wire.getTechVia() or wire.getBlockVia()
            if via.getName() not in via_boxes:
                via_boxes[via.getName()] = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                            for box in via.getBoxes()]
            x, y = wire.getViaXY()
            for layer, x_min, y_min, x_max, y_max in via_boxes[via.getName()]:
                add_shape(layer, x + x_min, y + y_min, x + x_max, y + y_max)

for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    add_shape(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


# Free track length per bin. Each layer is cut along its tracks into steps
# of a tenth of a gcell, and a shape blocks every track and step that a wire
# of the layer's minimum width could not take beside it, with the spacing
# that the layer's table asks for beside a shape of that width over that run.
steps_per_bin = 10 * gcells_per_bin
step = bin_size / steps_per_bin


def free_length(layer_name):
    layer, tracks = layers[layer_name]
    horizontal = layer_name in HORIZONTAL
    start, end = (die.xMin(), die.xMax()) if horizontal else (die.yMin(), die.yMax())
    blocked = numpy.zeros((len(tracks), int(numpy.ceil((end - start) / step))), dtype=bool)
    centres = start + step * numpy.arange(blocked.shape[1]) + step / 2
    half_width = layer.getWidth() / 2
    for x_min, y_min, x_max, y_max in shapes[layer_name]:
        across_min, across_max, along_min, along_max = (y_min, y_max, x_min, x_max) if horizontal \
            else (x_min, x_max, y_min, y_max)
        bloat = layer.getSpacing(min(x_max - x_min, y_max - y_min), along_max - along_min) + half_width
        first = bisect.bisect_right(tracks, across_min - bloat)
        last = bisect.bisect_left(tracks, across_max + bloat)
        if first >= last:
            continue
        left = numpy.searchsorted(centres, along_min - bloat, side="left")
        right = numpy.searchsorted(centres, along_max + bloat, side="right")
        blocked[first:last, left:right] = True
    along_bins = numpy.add.reduceat(~blocked, numpy.arange(0, blocked.shape[1], steps_per_bin), axis=1,
                                    dtype=numpy.int32)
    across_edges = y_edges if horizontal else x_edges
    bin_of_track = numpy.searchsorted(across_edges, tracks, side="right") - 1
    bin_of_track = numpy.clip(bin_of_track, 0, len(across_edges) - 2)
    per_bin = numpy.zeros((len(across_edges) - 1, along_bins.shape[1]))
    numpy.add.at(per_bin, bin_of_track, along_bins)
    length = per_bin * step * (1 - adjustments.get(layer_name, 0.0))
    return length if horizontal else length.T


# Demand is the guide's length from the centre of its first gcell to the
# centre of its last, spread evenly over its height. A guide one gcell long
# is a via or a pin access and uses no track along the layer.
def overlaps(edges, low, high):
    first = max(0, numpy.searchsorted(edges, low, side="right") - 1)
    last = min(len(edges) - 1, numpy.searchsorted(edges, high, side="left"))
    inside = numpy.minimum(edges[first + 1:last + 1], high) - numpy.maximum(edges[first:last], low)
    return first, last, numpy.clip(inside, 0, None)


def guide_length(layer_name):
    horizontal = layer_name in HORIZONTAL
    along_edges, across_edges = (x_edges, y_edges) if horizontal else (y_edges, x_edges)
    length = numpy.zeros((rows, columns))
    for x_min, y_min, x_max, y_max in guides[layer_name]:
        along_min, along_max, across_min, across_max = (x_min, x_max, y_min, y_max) if horizontal \
            else (y_min, y_max, x_min, x_max)
        along_min += gcell / 2
        along_max -= gcell / 2
        if along_max <= along_min:
            continue
        along_first, along_last, along = overlaps(along_edges, along_min, along_max)
        across_first, across_last, across = overlaps(across_edges, across_min, across_max)
        share = numpy.outer(across / (across_max - across_min), along)
        if horizontal:
            length[across_first:across_last, along_first:along_last] += share
        else:
            length[along_first:along_last, across_first:across_last] += share.T
    return length


supply = {}
demand = {}
totals = []
for group in (HORIZONTAL, VERTICAL):
    supply[group] = numpy.zeros((rows, columns))
    demand[group] = numpy.zeros((rows, columns))
    for layer_name in group:
        if layer_name not in layers:
            continue
        free = free_length(layer_name)
        used = guide_length(layer_name)
        supply[group] += free
        demand[group] += used
        totals.append(f"{layer_name} {used.sum() / dbu:,.0f} of {free.sum() / dbu:,.0f} um")

with numpy.errstate(divide="ignore", invalid="ignore"):
    ratio = {group: numpy.where(demand[group] > 0, demand[group] / supply[group], 0.0) for group in supply}
larger = numpy.maximum(ratio[HORIZONTAL], ratio[VERTICAL])
band = numpy.searchsorted(BANDS, larger, side="left")

# caption
name = f"{block.getName()} {os.path.basename(path)}"
worst = numpy.unravel_index(numpy.argmax(larger), larger.shape)
worst_direction = "horizontal" if ratio[HORIZONTAL][worst] >= ratio[VERTICAL][worst] else "vertical"


def percent(value):
    return "no free track" if numpy.isinf(value) else f"{100 * value:.0f}%"


worst_text = percent(larger[worst])
edges = [0] + [round(100 * limit) for limit in BANDS]
labels = [f"under {edges[1]}%"] + [f"{low} to {high}%" for low, high in zip(edges[1:], edges[2:])] + [f"over {edges[-1]}%"]
counts = [int((band == index).sum()) for index in range(len(labels))]
bin_text = f"{bin_size / dbu:.2f} um bins"
print(f"congestion on {name}: {routed} nets with guides, {bin_text}, adjustments {' '.join(words)}")
print("guide length against free track length: " + ", ".join(totals))
print("bins by the larger of horizontal and vertical demand over free tracks: "
      + ", ".join(f"{label} {count}" for label, count in zip(labels, counts)))
for group in (HORIZONTAL, VERTICAL):
    direction = "horizontal" if group == HORIZONTAL else "vertical"
    group_band = numpy.searchsorted(BANDS, ratio[group], side="left")
    print(f"{direction} ({' '.join(layer_name for layer_name in group if layer_name in layers)}): "
          + ", ".join(f"{label} {int((group_band == index).sum())}" for index, label in enumerate(labels))
          + f", maximum {percent(ratio[group].max())}")
print(f"maximum {worst_text} ({worst_direction}) in the bin at x {x_edges[worst[1]] / dbu:.1f} to "
      f"{x_edges[worst[1] + 1] / dbu:.1f} um, y {y_edges[worst[0]] / dbu:.1f} to {y_edges[worst[0] + 1] / dbu:.1f} um")

# boxes
tiles = []
srams = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        (tiles if inst.getMaster().getName() == "scp_tile" else srams).append(inst.getBBox())


def line(kind, x_min, y_min, x_max, y_max):
    return f"{kind} {x_min / dbu:.3f} {y_min / dbu:.3f} {x_max / dbu:.3f} {y_max / dbu:.3f}\n"


width = die.xMax() - die.xMin()
text_size = width / 70
with open(output, "w") as out:
    out.write(line("die", die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    for kind, boxes in (("tile", tiles), ("sram", srams)):
        for box in boxes:
            out.write(line(kind, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for row in range(rows):
        for column in range(columns):
            out.write(line(f"band{band[row, column]}", x_edges[column], y_edges[row],
                           x_edges[column + 1], y_edges[row + 1]))

    title_y = die.yMax() + 0.8 * text_size
    out.write(f"text {die.xMin() / dbu:.3f} {title_y / dbu:.3f} {text_size / dbu:.3f} "
              f"{name}: routing demand over free tracks, {bin_text}, maximum {worst_text}\n")
    swatch = 1.2 * text_size
    x = die.xMin()
    y = die.yMin() - 2 * swatch
    for index, label in enumerate(labels):
        out.write(line(f"band{index}", x, y, x + swatch, y + swatch))
        out.write(f"text {(x + 1.4 * swatch) / dbu:.3f} {y / dbu:.3f} {text_size / dbu:.3f} {label}\n")
        x += width / len(labels)
