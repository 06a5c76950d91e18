# Stitch scan chains by location on the globally placed design, and again
# after the clock tree, so that each chain runs through one leaf net at a time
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
restitch = os.environ.get("RESTITCH", "0") == "1"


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
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() != "SI"]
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


# Flops on one clock net in a row, so that a link between neighbours sees
# almost no skew. Links between leaf nets are the ones that need hold
# buffers, and before this grouping they were most of the chain.
def group_by_clock_net(units):
    first_seen = {}
    for position, unit in enumerate(units):
        first_seen.setdefault(unit[0].findITerm("CLK").getNet().getName(), position)
    return sorted(units, key=lambda unit: first_seen[unit[0].findITerm("CLK").getNet().getName()])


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
        chain = group_by_clock_net(chain)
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


# The net that a port drives, past its input buffer and any repair buffers
def past_buffer(net):
    while True:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUF"):
            return net
        net = loads[0].getInst().getFirstOutput().getNet()


# The pin that takes a chain's last bit: an output port, or the input of the
# buffers and inverters that repair put ahead of it
def tail_sink(bterm):
    sink = bterm
    while True:
        net = sink.getNet()
        source = driver(net)
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + list(net.getBTerms())
        if source is None or len(loads) != 1:
            return sink
        if not source.getInst().getMaster().getName().startswith(("BUF", "INV")):
            return sink
        sink = source.getInst().findITerm("A")


ties = set()
if restitch:
    # The ports keep their chains. Every link is undone, and the chains are
    # laid again in the new order between the same pins.
    heads = []
    for bterm in sorted((b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())),
                        key=port_index):
        if bterm.getNet() is None:
            continue
        head = past_buffer(bterm.getNet())
        if any(iterm.getMTerm().getName() == "SI" for iterm in head.getITerms()):
            heads.append(head)
    # Only outputs that a scan flop drives are this level's; a tile drives
    # the others at the top.
    tails = []
    for bterm in sorted((b for b in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", b.getName())),
                        key=port_index):
        if bterm.getNet() is None or tied_off(bterm):
            continue
        sink = tail_sink(bterm)
        source = driver(sink.getNet())
        while source is not None and source.getInst().getMaster().getName().startswith(("BUF", "INV")):
            source = driver(source.getInst().findITerm("A").getNet())
        if source is not None and source.getInst().getMaster().getName().startswith("SDFH"):
            tails.append(sink)
    if len(heads) != len(chains) or len(tails) != len(chains):
        raise SystemExit(f"stitch: {len(chains)} chains, but {len(heads)} scan inputs and {len(tails)} scan "
                         "outputs are in use")
    loosened = set()
    for sink in [inst.findITerm("SI") for inst in flops] + tails:
        if sink.getNet() is not None:
            loosened.add(sink.getNet().getName())
        sink.disconnect()
    for (domain, chain), head, tail in zip(chains, heads, tails):
        chain[0].findITerm("SI").connect(head)
        for previous, inst in zip(chain, chain[1:]):
            inst.findITerm("SI").connect(output_net(previous))
        tail.connect(output_net(chain[-1]))

    # Old links left with no load: their buffers and the chain-only nets go.
    while loosened:
        net = block.findNet(loosened.pop())
        if net is None or net.getBTerms() or any(i.isInputSignal() for i in net.getITerms()):
            continue
        source = driver(net)
        if source is None:
            continue
        master = source.getInst().getMaster().getName()
        if master.startswith("BUF") or master.startswith("INV"):
            upstream = source.getInst().findITerm("A").getNet()
            odb.dbInst_destroy(source.getInst())
            odb.dbNet_destroy(net)
            if upstream is not None:
                loosened.add(upstream.getName())
        elif master.startswith("SDFH"):
            odb.dbNet_destroy(net)
else:
    scan_inputs = sorted((b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())
                          and (b.getNet() is None or not b.getNet().getITerms())), key=port_index)
    scan_outputs = sorted((b for b in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", b.getName())
                           and tied_off(b)), key=port_index)
    if len(scan_inputs) < len(chains) or len(scan_outputs) < len(chains):
        raise SystemExit(f"stitch: {len(chains)} chains need pin pairs, but only {len(scan_inputs)} scan inputs "
                         f"and {len(scan_outputs)} scan outputs are free")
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

for domain, chain in chains:
    length = sum(abs(a - b) for p, q in zip(chain, chain[1:]) for a, b in zip(centre(p), centre(q)))
    leaves = len({inst.findITerm("CLK").getNet().getName() for inst in chain})
    print(f"stitch: {domain}, {len(chain)} flops on {leaves} clock nets, about {length:.0f} um of wire")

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
