# Width and contents of the channels between neighbouring tiles of a row
import os
import sys
import odb

failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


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

# A plain channel is open floor between two tiles: no macro stands in it.
# Standard cells in it (repeaters, the clock trunk, spilled top logic) are
# counted and printed, but allowed.
others = [inst for inst in block.getInsts() if inst.getMaster().getName() != "scp_tile"]
for y, row in sorted(rows.items()):
    row.sort(key=lambda inst: inst.getBBox().xMin())
    for west, east in zip(row, row[1:]):
        x_min, x_max = west.getBBox().xMax(), east.getBBox().xMin()
        y_min = max(west.getBBox().yMin(), east.getBBox().yMin())
        y_max = min(west.getBBox().yMax(), east.getBBox().yMax())
        name = f"{west.getName()} to {east.getName()}".replace("\\", "")
        width = (x_max - x_min) / dbu
        check(0 <= width <= limit, f"channel {name} is {width:.3f} um wide, at most {limit:g}")

        inside = [inst for inst in others if inst.getBBox().xMax() > x_min and inst.getBBox().xMin() < x_max
                  and inst.getBBox().yMax() > y_min and inst.getBBox().yMin() < y_max]
        macros = sum(1 for inst in inside if inst.getMaster().isBlock())
        taps = sum(1 for inst in inside if inst.getMaster().getType() == "CORE_WELLTAP")
        check(macros == 0, f"channel {name} holds no macro, found {macros}, with {len(inside) - macros - taps} "
              f"standard cells and {taps} taps")

print(f"scp_top: {len(failures)} channel check(s) failed" if failures else "scp_top: channel checks passed")
sys.exit(1 if failures else 0)
