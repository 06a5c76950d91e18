# Swap every plain flop for its scan twin, keeping names and connections
import os
import re
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT_DB"])
block = db.getChip().getBlock()
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}

scan_enable = block.findBTerm("scan_en").getNet()
if scan_enable is None:
    raise SystemExit("scan_en drives nothing, so scan flops would have no enable")

swapped = 0
for inst in list(block.getInsts()):
    master = inst.getMaster().getName()
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
    if not match:
        if re.match(r"(DFF|DHL|DLL)", master):
            raise SystemExit(f"{inst.getName()} is a {master}, which has no scan twin")
        continue
    scan_master = masters[f"SDFHx{match[1]}_ASAP7_75t_{match[2]}"]

    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    odb.dbInst_destroy(inst)
    scan_inst = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        scan_inst.findITerm(pin).connect(net)

    # SI stays open until the chains are stitched on the placed design.
    scan_inst.findITerm("SE").connect(scan_enable)
    swapped += 1

print(f"scan swap: {swapped} flops now scan flops")
odb.write_db(db, os.environ["OUTPUT_DB"])
