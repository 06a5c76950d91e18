# The tile's abstract for the top: the whole tile blocked on M1 to M5,
# except in a strip along each pin edge on that edge's pin layer (M4 on the
# west and east edges, M5 on the north edge). There the tile's own shapes
# are blocked one by one, from an abstract written without bloat, and the
# rest is open, so that the top's routes reach every pin from outside the
# tile without crossing a blocked global-routing cell. On M6 the tile has
# only its supply straps, which are its supply pins: M6 is blocked only
# where the tile has a shape that is no pin, so that the top routes over
# the tile on M6 between the straps, and on M7 (plan, "Changes after the
# first full pass", C2).
#
# A shape of the tile's that touches a pin is that pin's own wire. Blocked
# up to the pin's edge, it stood as another net's metal in front of the
# end of every top wire that met the pin, and sign-off's routing check read
# 4,592 M4 and 4,538 M5 end-of-line keep-out violations there, at every pin
# of every tile (top-signoff-07), which the tile's own layout does not
# have. Such a shape is blocked only beyond a clearance round the pin,
# larger than the keep-out's 0.048 um reach beyond a line end on M4 and M5
# (technology LEF, LEF58_EOLKEEPOUT) and the 0.04 um end-of-line spacing.
#
# usage: abstract_lef.py RAW_LEF EXACT_LEF STRIP_UM OUT_LEF
import re
import sys

raw_path, exact_path, strip, out_path = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
PIN_CLEARANCE_UM = 0.06
raw = open(raw_path).read()
width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", raw).groups())


def rects_by_layer(text):
    """Rectangles of every LAYER section in text, by layer."""
    found, layer = {}, None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            found.setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
        elif words[:1] in (["END"], ["PIN"], ["OBS"]):
            layer = None if words[:1] != ["OBS"] else layer
    return found


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touch(a, b):
    """a and b overlap or abut, on the same layer: one piece of metal."""
    return a[0] <= b[2] + 1e-6 and b[0] <= a[2] + 1e-6 and a[1] <= b[3] + 1e-6 and b[1] <= a[3] + 1e-6


def bloat(a, d):
    return (a[0] - d, a[1] - d, a[2] + d, a[3] + d)


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def subtract(a, b):
    """a minus b, as up to four rectangles."""
    if not overlap(a, b):
        return [a]
    pieces = []
    if a[1] < b[1]:
        pieces.append((a[0], a[1], a[2], b[1]))
    if b[3] < a[3]:
        pieces.append((a[0], b[3], a[2], a[3]))
    y0, y1 = max(a[1], b[1]), min(a[3], b[3])
    if a[0] < b[0]:
        pieces.append((a[0], y0, b[0], y1))
    if b[2] < a[2]:
        pieces.append((b[2], y0, a[2], y1))
    return pieces


# pin shapes by layer, from the raw abstract's PIN sections
pins = {}
for block in re.findall(r"\n  PIN .*?\n  END \S+", raw, re.S):
    if "USE POWER" in block or "USE GROUND" in block:
        continue
    for layer, rects in rects_by_layer(block).items():
        pins.setdefault(layer, []).extend(rects)

exact = open(exact_path).read()
exact_obs = rects_by_layer(exact[exact.index("\n  OBS"):exact.rindex("\n  END")])

strips = {
    "M4": [(0.0, 0.0, strip, height), (width - strip, 0.0, width, height)],
    "M5": [(0.0, height - strip, width, height)],
}
if not pins.get("M4") or not pins.get("M5"):
    raise SystemExit("abstract_lef: the raw abstract has no M4 or M5 pins")
for layer, areas in strips.items():
    for pin in pins[layer]:
        if not any(pin[0] >= a[0] - 1e-6 and pin[2] <= a[2] + 1e-6 and pin[1] >= a[1] - 1e-6 and pin[3] <= a[3] + 1e-6
                   for a in areas):
            raise SystemExit(f"abstract_lef: {layer} pin {pin} lies outside the open strips")

# supply pin shapes on M6, from the raw abstract's supply PIN sections
supply_m6 = []
for block in re.findall(r"\n  PIN .*?\n  END \S+", raw, re.S):
    if "USE POWER" in block or "USE GROUND" in block:
        supply_m6.extend(rects_by_layer(block).get("M6", []))
if not supply_m6:
    raise SystemExit("abstract_lef: the raw abstract has no supply pins on M6")
if pins.get("M6"):
    raise SystemExit(f"abstract_lef: the tile has {len(pins['M6'])} signal pin shapes on M6")

lines = ["  OBS"]
counts = {}
for n in range(1, 7):
    layer = f"M{n}"
    if layer == "M6":
        # the tile's own M6 shapes, less its supply pins
        kept = 0
        lines.append(f"    LAYER {layer} ;")
        for rect in exact_obs.get(layer, []):
            pieces = [rect]
            for pin in supply_m6:
                pieces = [p for piece in pieces for p in subtract(piece, pin)]
            for p in pieces:
                if p[2] - p[0] > 1e-6 and p[3] - p[1] > 1e-6:
                    lines.append(f"     RECT {p[0]:.4f} {p[1]:.4f} {p[2]:.4f} {p[3]:.4f} ;")
                    kept += 1
        counts[layer] = kept
        if not kept:
            lines.pop()
        continue
    lines.append(f"    LAYER {layer} ;")
    if layer not in strips:
        lines.append(f"     RECT 0 0 {width:g} {height:g} ;")
        continue
    # the blocked core of the tile, outside the strips
    if layer == "M4":
        lines.append(f"     RECT {strip:g} 0 {width - strip:g} {height:g} ;")
    else:
        lines.append(f"     RECT 0 0 {width:g} {height - strip:g} ;")
    # the tile's own shapes inside the strips, less the pins that they touch,
    # and less a clearance round each pin on a shape that touches it
    kept = 0
    for area in strips[layer]:
        for rect in exact_obs.get(layer, []):
            if not overlap(rect, area):
                continue
            pieces = [clip(rect, area)]
            for pin in pins[layer]:
                cut = pin
                if any(touch(piece, pin) for piece in pieces):
                    cut = bloat(pin, PIN_CLEARANCE_UM)
                pieces = [p for piece in pieces for p in subtract(piece, cut)]
            for p in pieces:
                if p[2] - p[0] > 1e-6 and p[3] - p[1] > 1e-6:
                    lines.append(f"     RECT {p[0]:.4f} {p[1]:.4f} {p[2]:.4f} {p[3]:.4f} ;")
                    kept += 1
    counts[layer] = kept
lines.append("  END")

start = raw.index("\n  OBS")
end = raw.index("\n  END", raw.rindex("\n  OBS")) + len("\n  END")
open(out_path, "w").write(raw[:start] + "\n" + "\n".join(lines) + raw[end:])
print(f"abstract_lef: strips of {strip:g} um open on M4 (west, east) and M5 (north), M6 open but for "
      f"{len(supply_m6)} supply strap shapes; "
      + ", ".join(f"{layer} {count} own shapes kept" for layer, count in counts.items()))
