# SLVT share of the standard cells in the tile, the top and the whole cluster
import os
import sys
import odb

failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path, name):
    if not os.path.isfile(path):
        print(f"FAIL  no database at {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block.getName() != name:
        print(f"FAIL  {path} holds {block.getName()}, not {name}")
        sys.exit(1)
    return db, block


# Taps, fill and decap are physical cells with no timing, so they are left
# out of the count as well as the macros.
def count(block):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if inst.getMaster().isCore() and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]
    return sum(1 for name in cells if name.endswith("_SL")), len(cells)


limit = 100 * float(os.environ["MAX_SLVT_SHARE"])
tile_db, tile_block = load(os.environ["TILE_DB"], "scp_tile")
top_db, top_block = load(os.environ["TOP_DB"], "scp_top")
tiles = sum(1 for inst in top_block.getInsts() if inst.getMaster().getName() == "scp_tile")
if tiles != 8:
    print(f"FAIL  scp_top places {tiles} tiles, not 8")
    sys.exit(1)

tile_slvt, tile_cells = count(tile_block)
top_slvt, top_cells = count(top_block)
cluster_slvt = tiles * tile_slvt + top_slvt
cluster_cells = tiles * tile_cells + top_cells
levels = [("scp_tile", tile_slvt, tile_cells),
          ("scp_top", top_slvt, top_cells),
          (f"cluster of {tiles} tiles and the top", cluster_slvt, cluster_cells)]
for name, slvt, cells in levels:
    share = 100 * slvt / cells if cells else 100
    check(share <= limit, f"{name}: SLVT on {share:.2f}% of {cells} standard cells ({slvt}), at most {limit:g}%")

print(f"{len(failures)} SLVT check(s) failed" if failures else "SLVT checks passed")
sys.exit(1 if failures else 0)
