# Tile pins, grouped by interface and placed toward the top's spine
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
span = float(os.environ["SIDE_PIN_SPAN_UM"])
corner = 2.0


def natural(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, -1)


# The M5 strap pairs of the grid run the full height of the core, so north
# pins keep off their tracks.
strap_offset = float(os.environ["M5_STRAP_OFFSET_UM"])
strap_pitch = float(os.environ["M5_STRAP_PITCH_UM"])
strap_width = float(os.environ["M5_STRAP_PAIR_UM"])
core_left = block.getCoreArea().xMin() / dbu


def clear_of_straps(x):
    phase = (x - core_left - strap_offset) % strap_pitch
    return 0.1 + strap_width < phase < strap_pitch - 0.1


def tracks(layer, edge, first, last):
    grid = block.findTrackGrid(db.getTech().findLayer(layer))
    positions = [p / dbu for p in (grid.getGridX() if edge == "north" else grid.getGridY())]
    low, high = min(first, last), max(first, last)
    if high - low < 0.1:
        low, high = low - 0.5, high + 0.5
    chosen = [p for p in positions if low <= p <= high]
    if edge == "north":
        chosen = [p for p in chosen if clear_of_straps(p)]
    return chosen if first <= last else chosen[::-1]


# (interface, ports, edge, layer, first and last position along the edge)
groups = [
    ("capsule ingress", r"cap_", "west", "M4", height - corner, height - span),
    ("descriptors and storage completions", r"(dsc|stc)_", "east", "M4", height - corner, height - span),
    ("clock", r"clk$", "north", "M5", width / 2, width / 2),
    ("miss", r"miss_", "north", "M5", 0.49 * width, 0.29 * width),
    ("completion entries", r"cqe_", "north", "M5", 0.51 * width, 0.71 * width),
    ("reset and scan", r"(rst_n|scan_)", "north", "M5", 0.74 * width, 0.92 * width),
    ("control and events", r".", "north", "M5", 0.26 * width, 0.08 * width),
]

ports = sorted((bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")),
               key=lambda bterm: natural(bterm.getName()))
placed = set()
for label, pattern, edge, layer, first, last in groups:
    members = [bterm for bterm in ports if bterm.getName() not in placed and re.match(pattern, bterm.getName())]
    if not members:
        raise SystemExit(f"pins: no port matches the {label} group ({pattern})")
    free = tracks(layer, edge, first, last)
    if len(members) == 1:
        free = [min(free, key=lambda p: abs(p - first))]
    elif len(free) < 2 * len(members) - 1:
        raise SystemExit(f"pins: {len(members)} {label} pins do not fit between {first:.1f} and {last:.1f} um")
    step = (len(free) - 1) / max(len(members) - 1, 1)
    for index, bterm in enumerate(members):
        along = free[round(index * step)]
        x, y = {"north": (along, height), "west": (0.0, along), "east": (width, along)}[edge]
        design.evalTclString(f"place_pin -pin_name {{{bterm.getName()}}} -layer {layer} "
                             f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
        placed.add(bterm.getName())
    print(f"pins: {len(members)} {label} pins on the {edge} edge, {layer}, {first:.1f} to {last:.1f} um")

design.writeDb(os.environ["OUTPUT_DB"])
