# Width and contents of the channels between neighbouring tiles of a row
import os
import sys
import odb

failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def kind(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "macros"
    if master.getType() == "CORE_WELLTAP":
        return "taps"
    if master.getType() == "CORE_SPACER":
        return "fill"
    return "other cells"


path = os.environ["CHECK_DB"]
if not os.path.isfile(path):
    print(f"FAIL  no database at {path}")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
limit = float(os.environ["MAX_CHANNEL_UM"])

# tiles by row
rows = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == "scp_tile":
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
if sorted(len(row) for row in rows.values()) != [4, 4]:
    print(f"FAIL  {path} does not hold eight tiles in two rows of four: "
          + (", ".join(f"{len(row)} at y = {y / dbu:.3f} um" for y, row in sorted(rows.items())) or "none"))
    sys.exit(1)

# A plain channel holds no cell of any kind, only the wires between the
# tiles. Anything else whose box overlaps it fails, taps and fill included.
boxes = []
for inst in block.getInsts():
    box = inst.getBBox()
    boxes.append((inst, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for y, row in sorted(rows.items()):
    row.sort(key=lambda inst: inst.getBBox().xMin())
    for west, east in zip(row, row[1:]):
        x_min, x_max = west.getBBox().xMax(), east.getBBox().xMin()
        y_min = max(west.getBBox().yMin(), east.getBBox().yMin())
        y_max = min(west.getBBox().yMax(), east.getBBox().yMax())
        name = f"{west.getName()} to {east.getName()}".replace("\\", "")
        width = (x_max - x_min) / dbu
        check(0 <= width <= limit, f"channel {name} is {width:.3f} um wide, at most {limit:g}")

        pair = (west.getId(), east.getId())
        inside = [inst for inst, left, bottom, right, top in boxes
                  if right > x_min and left < x_max and top > y_min and bottom < y_max and inst.getId() not in pair]
        kinds = {"macros": 0, "other cells": 0, "taps": 0, "fill": 0}
        for inst in inside:
            kinds[kind(inst)] += 1
        found = f"found {len(inside)}"
        if inside:
            named = sorted(inside, key=lambda inst: (list(kinds).index(kind(inst)), inst.getName()))
            found += (" (" + ", ".join(f"{count} {group}" for group, count in kinds.items()) + "), among them "
                      + ", ".join(inst.getName().replace("\\", "") for inst in named[:5]))
        check(not inside, f"channel {name} holds no cell, {found}")

print(f"scp_top: {len(failures)} channel check(s) failed" if failures else "scp_top: channel checks passed")
sys.exit(1 if failures else 0)
