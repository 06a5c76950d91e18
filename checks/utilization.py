# Utilization and outline of the routed tile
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
if block.getName() != "scp_tile":
    print(f"FAIL  {path} holds {block.getName()}, not scp_tile")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
routed = any(net.getWire() is not None for net in block.getNets())
print(f"      {path}, {'routed' if routed else 'not routed'}")

# cells over the core, taps included, fill and decap left out
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]
taps = sum(1 for inst in cells if inst.getMaster().getType() == "CORE_WELLTAP")
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu ** 2
core_area = core.dx() * core.dy() / dbu ** 2
utilization = 100 * cell_area / core_area
target = 100 * float(os.environ["TARGET_UTIL"])
tolerance = 100 * float(os.environ["UTIL_TOLERANCE"])
floor, ceiling = round(target - tolerance, 6), round(target + tolerance, 6)
print(f"      {len(cells)} cells ({taps} taps) of {cell_area:.1f} um2 in a core of "
      f"{core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um ({core_area:.1f} um2)")
if utilization < floor:
    place = f"{floor - utilization:.2f} points below the floor of {floor:g}%"
elif utilization > ceiling:
    place = f"{utilization - ceiling:.2f} points above the ceiling of {ceiling:g}%"
else:
    place = f"within {floor:g}% to {ceiling:g}%, {utilization - target:+.2f} points from {target:g}%"
check(floor <= utilization <= ceiling, f"utilization {utilization:.2f}% of the core, {place}")

# near-square die
aspect = die.dx() / die.dy()
low, high = float(os.environ["MIN_ASPECT"]), float(os.environ["MAX_ASPECT"])
check(low <= aspect <= high, f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, aspect ratio {aspect:.3f}, "
      f"within {low:g} to {high:g}")

print(f"scp_tile: {len(failures)} outline check(s) failed" if failures else "scp_tile: outline checks passed")
sys.exit(1 if failures else 0)
