# Stitch scan chains by location on the globally placed design
import math
import os
import re
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
max_length = int(os.environ.get("SCAN_MAX_LENGTH", "0"))
sync_pattern = os.environ.get("SYNC_FIRST_STAGE", "")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# A flop's domain is the port at the root of its clock net, through buffers,
# inverters and clock gates.
def clock_root(net):
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        net = upstream.getNet() if upstream else None
    return None


def following_flop(net, limit=4):
    """The flop that a synchronizer stage feeds, through buffers and inverters."""
    for _ in range(limit):
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(sinks) != 1:
            return None
        inst = sinks[0].getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            return inst if sinks[0].getMTerm().getName() == "D" else None
        output = inst.getFirstOutput()
        if output is None or output.getNet() is None:
            return None
        net = output.getNet()
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def output_net(inst):
    iterm = inst.findITerm("QN")
    if iterm.getNet() is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan")
        iterm.connect(net)
    return iterm.getNet()


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if not flops:
    raise SystemExit("stitch: no scan flops; the scan swap has not run")

# Each synchronizer's first stage is kept directly ahead of its second, so it
# feeds nothing but that flop and never ends a chain.
units = {}
followers = set()
for inst in flops:
    if sync_pattern and re.search(sync_pattern, inst.getName()):
        second = following_flop(inst.findITerm("QN").getNet())
        if second is None:
            raise SystemExit(f"stitch: no second stage found after {inst.getName()}")
        units[inst.getName()] = [inst, second]
        followers.add(second.getName())
for inst in flops:
    if inst.getName() not in units and inst.getName() not in followers:
        units[inst.getName()] = [inst]

domains = {}
for unit in units.values():
    root = clock_root(unit[0].findITerm("CLK").getNet())
    if root is None:
        raise SystemExit(f"stitch: {unit[0].getName()} has no clock from a port")
    domains.setdefault(root, []).append(unit)


# Chains of a domain split its flops into bands across the die, and each band
# is walked in columns, down one and up the next, so every chain starts and
# ends near the north edge.
def order(units, chains):
    units = sorted(units, key=lambda unit: centre(unit[0])[0])
    per_chain = math.ceil(len(units) / chains)
    ordered = []
    for start in range(0, len(units), per_chain):
        band = units[start:start + per_chain]
        columns = max(2, 2 * round(math.sqrt(len(band)) / 8))
        per_column = math.ceil(len(band) / columns)
        chain = []
        for index, first in enumerate(range(0, len(band), per_column)):
            column = sorted(band[first:first + per_column], key=lambda unit: centre(unit[0])[1],
                            reverse=index % 2 == 0)
            chain.extend(column)
        ordered.append([inst for unit in chain for inst in unit])
    return ordered


chain_counts = {name: int(count) for name, count in
                (entry.split(":") for entry in os.environ["SCAN_CHAINS"].split())}
chains = []
for domain, members in sorted(domains.items()):
    flop_count = sum(len(unit) for unit in members)
    count = chain_counts.get(domain, chain_counts.get("*", 1))
    if max_length:
        count = max(count, math.ceil(flop_count / max_length))
    for chain in order(members, count):
        chains.append((domain, chain))

# Free scan pins: inputs that drive nothing and outputs that are tied off.
def port_index(bterm):
    return int(re.fullmatch(r".*\[(\d+)\]", bterm.getName())[1])


def tied_off(bterm):
    net = bterm.getNet()
    while net is not None:
        source = driver(net)
        if source is None:
            return False
        master = source.getInst().getMaster().getName()
        if master.startswith("TIE"):
            return True
        if not master.startswith("BUF"):
            return False
        net = source.getInst().findITerm("A").getNet()
    return True


scan_inputs = sorted((b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())
                      and (b.getNet() is None or not b.getNet().getITerms())), key=port_index)
scan_outputs = sorted((b for b in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", b.getName())
                       and tied_off(b)), key=port_index)
if len(scan_inputs) < len(chains) or len(scan_outputs) < len(chains):
    raise SystemExit(f"stitch: {len(chains)} chains need pin pairs, but only {len(scan_inputs)} scan inputs "
                     f"and {len(scan_outputs)} scan outputs are free")

ties = set()
for (domain, chain), scan_in, scan_out in zip(chains, scan_inputs, scan_outputs):
    if scan_in.getNet() is None:
        scan_in.connect(odb.dbNet_create(block, scan_in.getName()))
    chain[0].findITerm("SI").connect(scan_in.getNet())
    for previous, inst in zip(chain, chain[1:]):
        inst.findITerm("SI").connect(output_net(previous))

    tie_net = scan_out.getNet()
    if tie_net is not None:
        scan_out.disconnect()
        ties.add(tie_net.getName())
    scan_out.connect(output_net(chain[-1]))
    length = sum(abs(a - b) for p, q in zip(chain, chain[1:]) for a, b in zip(centre(p), centre(q)))
    print(f"stitch: {scan_in.getName()} to {scan_out.getName()}, {domain}, {len(chain)} flops, "
          f"about {length:.0f} um of wire")

# Tie cells and buffers left with no load go.
for name in ties:
    net = block.findNet(name)
    while net is not None and not net.getBTerms() and \
            not [iterm for iterm in net.getITerms() if iterm.isInputSignal()]:
        source = driver(net)
        odb.dbNet_destroy(net)
        net = None
        if source is not None:
            inst = source.getInst()
            upstream = inst.findITerm("A")
            net = upstream.getNet() if upstream else None
            odb.dbInst_destroy(inst)

odb.write_db(db, os.environ["OUTPUT_DB"])
