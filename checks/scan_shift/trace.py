# Trace the scan chains of a database and write its netlist for the shift simulation
import os
import re
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["SCAN_DB"])
block = design.getBlock()
failures = []


def fail(message):
    print(f"FAIL  {message}")
    failures.append(message)


def plain(text):
    return text.replace("\\", "")


def pin_name(iterm):
    return plain(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")


def pin_index(text):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", text)
    return int(match[1]) if match else None


# chains of the hardened blocks, as traced on their own databases
block_chains = {}
for entry in os.environ.get("BLOCK_CHAINS", "").split():
    master, path = entry.split("=")
    with open(path) as chains:
        block_chains[master] = {int(fields[0]): (int(fields[1]), int(fields[2]))
                                for fields in (line.split() for line in chains)}

# Physical cells have no simulation model.
for inst in list(block.getInsts()):
    if not any(mterm.getSigType() == "SIGNAL" for mterm in inst.getMaster().getMTerms()):
        odb.dbInst_destroy(inst)
design.evalTclString(f"write_verilog {os.environ['NETLIST']}")


# Walk back from a scan output to the scan input that feeds it. Every scan
# flop (QN only) and inverter flips the data, and a hardened block's chain
# counts with its own length and inversion.
def trace(scan_out):
    net = scan_out.getNet()
    sink = scan_out.getName()
    flops = 0
    inverted = 0
    path = []
    seen = set()
    while True:
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"] if net else []
        if ports:
            return (ports[0], flops, inverted, path), None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if len(drivers) != 1:
            where = sink if isinstance(sink, str) else pin_name(sink)
            drive = f"{len(drivers)} cells drive it" if drivers else "nothing drives it"
            return None, f"{scan_out.getName()}: the chain stops at {where} after {flops} flops, since {drive}"
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        pin = drivers[0].getMTerm().getName()
        if (inst.getName(), pin) in seen:
            return None, f"{scan_out.getName()}: the chain runs in a loop through {pin_name(drivers[0])}"
        seen.add((inst.getName(), pin))
        if master.startswith("SDFH"):
            path.append((inst.getName(), None))
            flops += 1
            inverted ^= 1
            sink = inst.findITerm("SI")
        elif re.match(r"(BUF|HB)", master):
            sink = inst.findITerm("A")
        elif master.startswith("INV"):
            inverted ^= 1
            sink = inst.findITerm("A")
        elif master in block_chains and pin_index(pin) in block_chains[master]:
            chain = pin_index(pin)
            length, block_inverted = block_chains[master][chain]
            path.append((inst.getName(), chain))
            flops += length
            inverted ^= block_inverted
            sink = inst.findITerm(f"scan_in[{chain}]")
        elif master.startswith("TIE") and flops == 0:
            return None, None
        else:
            return None, f"{scan_out.getName()}: the chain stops at {pin_name(drivers[0])} ({master}) after {flops} flops"
        net = sink.getNet()


scan_outputs = sorted((bterm for bterm in block.getBTerms() if pin_index(bterm.getName()) is not None
                       and bterm.getName().startswith("scan_out")), key=lambda bterm: pin_index(bterm.getName()))
chains = []
for scan_out in scan_outputs:
    found, problem = trace(scan_out)
    if problem:
        fail(problem)
    elif found is None:
        print(f"      {scan_out.getName()} is tied off, no chain")
    else:
        scan_in, flops, inverted, path = found
        if pin_index(scan_in.getName()) != pin_index(scan_out.getName()):
            fail(f"{scan_out.getName()} is fed from {scan_in.getName()}")
        elif flops == 0:
            fail(f"{scan_out.getName()} is fed from {scan_in.getName()} through no flop")
        else:
            via = sorted({plain(f"{inst} chain {chain}") for inst, chain in path if chain is not None})
            print(f"      {scan_in.getName()} to {scan_out.getName()}: {flops} flops, "
                  f"{'inverting' if inverted else 'not inverting'}{', through ' + ', '.join(via) if via else ''}")
            chains.append((pin_index(scan_out.getName()), flops, inverted, path))

# Every scan flop and every block chain must sit on exactly one chain.
visits = {}
for _, _, _, path in chains:
    for step in path:
        visits[step] = visits.get(step, 0) + 1
scan_flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
block_links = [(inst.getName(), chain) for inst in block.getInsts()
               for chain in block_chains.get(inst.getMaster().getName(), {})]
shared = [inst for (inst, chain), count in visits.items() if count > 1]
if shared:
    fail(f"{len(shared)} flops or block chains are on more than one chain, for example {plain(shared[0])}")
for kind, members in ("scan flops", [(inst, None) for inst in scan_flops]), ("block chains", block_links):
    missing = [inst for inst, chain in members if (inst, chain) not in visits]
    if missing:
        fail(f"{len(missing)} of {len(members)} {kind} are on no chain, for example {plain(missing[0])}")
if not chains:
    fail("no scan chain found")

with open(os.environ["CHAINS"], "w") as table:
    for index, length, inverted, _ in chains:
        table.write(f"{index} {length} {inverted}\n")
total = sum(length for _, length, _, _ in chains)
print(f"scan trace: {len(chains)} chains, {total} flops, {len(scan_flops)} scan flops in {block.getName()}"
      f"{', FAIL' if failures else ''}")
if failures:
    raise SystemExit(1)
