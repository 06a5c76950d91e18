# Outline, macros, cells and pins of a stage's database, as boxes for image.py
import os
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def line(kind, box):
    return f"{kind} {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} {box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}\n"


with open(os.environ["OUTPUT_SHAPES"], "w") as out:
    out.write(line("die", block.getDieArea()))
    out.write(line("core", block.getCoreArea()))
    for blockage in block.getBlockages():
        out.write(line("blockage", blockage.getBBox()))
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getMaster().isBlock():
            kind = "tile" if master == "scp_tile" else "sram"
        elif master.startswith(("TAPCELL", "FILL", "DECAP")):
            kind = "tap"
        elif master.startswith(("SDF", "DFF", "ICG")):
            kind = "flop"
        elif master.startswith("BUF") or master.startswith("INV"):
            kind = "buffer"
        else:
            kind = "logic"
        out.write(line(kind, inst.getBBox()))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            out.write(line("pin", pin.getBBox()))
