# Hold a placed database to the floorplan and scan targets of its level
import os
import re
import sys
import odb

level = os.environ["DESIGN"]
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
width, height = die.dx() / dbu, die.dy() / dbu
failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def um(value):
    return value / dbu


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 0


# outline and utilization
outline = float(os.environ["DIE_WIDTH_UM"]), float(os.environ["DIE_HEIGHT_UM"])
check(abs(width - outline[0]) < 0.01 and abs(height - outline[1]) < 0.01,
      f"die is {width:.2f} x {height:.2f} um, set to {outline[0]} x {outline[1]}")
occupied = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / dbu ** 2
utilization = 100 * occupied / (um(core.dx()) * um(core.dy()))
limit = 100 * float(os.environ["MAX_UTIL"])
check(utilization <= limit, f"utilization {utilization:.1f}% of the core, at most {limit:.0f}%")
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check(not unplaced, f"{len(unplaced)} instances unplaced")
if level == "scp_tile":
    aspect = um(core.dx()) / um(core.dy())
    check(0.9 <= aspect <= 1.1, f"core aspect ratio {aspect:.2f}, near-square")

# threshold voltages: SLVT on at most a quarter of the cells
logic = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("TAPCELL")]
slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
share = 100 * slvt / max(len(logic), 1)
check(share <= 25, f"SLVT on {share:.1f}% of {len(logic)} cells, at most 25%")


# pins: every signal port on its edge and layer
def edge_of(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


# (ports, edge, layer, condition on the position along the edge)
if level == "scp_tile":
    span = float(os.environ["SIDE_PIN_SPAN_UM"])
    sides = [(r"cap_", "west", "M4", lambda y: y >= height - span),
             (r"(dsc|stc)_", "east", "M4", lambda y: y >= height - span),
             (r"clk$", "north", "M5", lambda x: abs(x - width / 2) <= 1.0),
             (r".", "north", "M5", None)]
else:
    sides = [(r"(cap|cqe)_", "west", "M4", None),
             (r"(dsc|stc)_", "east", "M4", None),
             (r"(apb_|pclk$|presetn$)", "north", "M5", None),
             (r"clk$", "south", "M5", lambda x: abs(x - width / 2) <= 1.0),
             (r".", "south", "M5", None)]
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    rule = next((rule for rule in sides if re.match(rule[0], bterm.getName())), None)
    pins = bterm.getBPins()
    if rule is None or not pins:
        misplaced.append(f"{bterm.getName()} (no rule or no pin)")
        continue
    _, edge, layer, condition = rule
    for box in (box for pin in pins for box in pin.getBoxes()):
        where = edge_of(box)
        # A pin stands on its track, at the centre of its shape, as the pin
        # placer chose it: on the 89.37 um tile the last capsule track lies
        # 2 nm inside the span and the shape's lower edge 10 nm outside it.
        along = um((box.yMin() + box.yMax()) / 2 if where in ("west", "east") else (box.xMin() + box.xMax()) / 2)
        if where != edge or box.getTechLayer().getName() != layer:
            misplaced.append(f"{bterm.getName()} on the {where} edge on {box.getTechLayer().getName()}")
        elif condition is not None and not condition(along):
            misplaced.append(f"{bterm.getName()} at {along:.2f} um along the {edge} edge")
check(not misplaced, "every signal pin on its edge, layer and span" +
      (": " + ", ".join(misplaced[:6]) if misplaced else ""))

# routing layers: no signal pin or wire above the level's top layer
top_layer = layer_number(os.environ["MAX_ROUTING_LAYER"])
high = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            high.update(box.getTechLayer().getName() for box in pin.getBoxes()
                        if layer_number(box.getTechLayer().getName()) > top_layer)
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer_number(layer.getName()) > top_layer:
                high.add(layer.getName())
check(not high, f"signal pins and wires at or below {os.environ['MAX_ROUTING_LAYER']}" +
      (f", found {sorted(high)}" if high else ""))
supply_layer = os.environ.get("SUPPLY_PIN_LAYER")
if supply_layer:
    supply = {box.getTechLayer().getName() for bterm in block.getBTerms()
              if bterm.getSigType() in ("POWER", "GROUND") for pin in bterm.getBPins() for box in pin.getBoxes()}
    check(supply == {supply_layer}, f"supply pins on {supply_layer}, found {sorted(supply) or 'none'}")

# macros: orientation, spacing and keep-outs
tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "scp_tile"),
               key=lambda inst: int(re.search(r"\[(\d+)\\?\]", inst.getName())[1]))
srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"]
if tiles:
    pitch = float(os.environ["TILE_COLUMN_PITCH_UM"])
    check(width % 50 == 0 and height % 50 == 0, f"die of {width} x {height} um is a whole number of bump pitches")
    wrong = [f"{t.getName()} {t.getOrient()}" for k, t in enumerate(tiles) if t.getOrient() != ("R0" if k < 4 else "MX")]
    check(len(tiles) == 8 and not wrong, "bottom row R0 and top row MX, all north edges facing the spine" +
          (": " + ", ".join(wrong) if wrong else ""))
    lefts = [um(t.getBBox().xMin()) for t in tiles]
    steps = [b - a for row in (lefts[:4], lefts[4:]) for a, b in zip(row, row[1:])]
    check(all(abs(step - pitch) < 0.1 for step in steps), f"tile column pitch {pitch} um, found "
          + ", ".join(f"{step:.2f}" for step in steps))
    channel = pitch - um(tiles[0].getBBox().getDX())
    check(channel <= 10.0 + 1e-6, f"plain channels of {channel:.2f} um, at most 10")
    spine = um(tiles[4].getBBox().yMin() - tiles[0].getBBox().yMax())
    check(spine >= 84 + 2 * 4, f"spine of {spine:.1f} um holds the 84 um SRAMs with room for wiring")
if srams:
    middle = width / 2
    facing = []
    for sram in srams:
        box = sram.getBBox()
        pins_east = sram.getOrient() == "MY"
        partner = [other for other in srams if other is not sram and
                   abs(um(other.getBBox().yMin() - box.yMin())) < 0.1 and
                   (um(other.getBBox().xMin() - box.xMax()) if pins_east else um(box.xMin() - other.getBBox().xMax()))
                   > 0 and (other.getOrient() == "R0") == pins_east]
        if sram.getOrient() not in ("MY", "R0") or not partner:
            facing.append(f"{sram.getName()} {sram.getOrient()}")
    check(len(srams) == 4 and not facing, "SRAMs in two groups, an MY and an R0 macro facing one logic column"
          + (": " + ", ".join(facing) if facing else ""))
    halo = float(os.environ["MACRO_ROW_HALO_UM"]) * dbu
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in srams + tiles:
            edge = macro.getBBox()
            if box.xMax() > edge.xMin() - halo + 1 and box.xMin() < edge.xMax() + halo - 1 and \
                    box.yMax() > edge.yMin() - halo + 1 and box.yMin() < edge.yMax() + halo - 1:
                intruders.append(f"{inst.getName()} near {macro.getName()}")
    check(not intruders, f"no cell within {halo / dbu} um of a macro" +
          (": " + ", ".join(intruders[:4]) if intruders else ""))

# scan chains, when stitched
flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
check(not plain, f"every flop is a scan flop ({len(flops)})" + (f", {len(plain)} are not" if plain else ""))
sync_pattern = os.environ.get("SYNC_FIRST_STAGE", "")
max_length = int(os.environ["SCAN_MAX_LENGTH"])


def clock_root(net):
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if source is None:
            return None
        upstream = source.getInst().findITerm("CLK") or source.getInst().findITerm("A")
        net = upstream.getNet() if upstream else None
    return None


def next_in_chain(net):
    sinks = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
    if not sinks and net.getITerms():
        # through port buffers
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and master.startswith("BUF"):
                found = next_in_chain(iterm.getInst().getFirstOutput().getNet())
                if found:
                    return found
    return sinks[0].getInst() if sinks else None


stitched = sum(1 for inst in flops.values() if inst.findITerm("SI").getNet() is not None)
if stitched:
    in_chains = set()
    problems = []
    for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
        if not re.fullmatch(r"scan_in\[\d+\]", bterm.getName()) or bterm.getNet() is None:
            continue
        inst = next_in_chain(bterm.getNet())
        if inst is None or inst.getMaster().getName() == "scp_tile":
            continue
        chain = []
        while inst is not None and inst.getName() not in in_chains:
            chain.append(inst)
            in_chains.add(inst.getName())
            inst = next_in_chain(inst.findITerm("QN").getNet())
        clocks = {clock_root(flop.findITerm("CLK").getNet()) for flop in chain}
        if len(chain) > max_length:
            problems.append(f"{bterm.getName()} has {len(chain)} flops")
        if len(clocks) != 1:
            problems.append(f"{bterm.getName()} mixes clocks {sorted(map(str, clocks))}")
        if sync_pattern and re.search(sync_pattern, chain[-1].getName()):
            problems.append(f"{bterm.getName()} ends on the synchronizer stage {chain[-1].getName()}")
        print(f"      chain {bterm.getName()}: {len(chain)} flops on {', '.join(map(str, clocks))}")
    missing = len(flops) - len(in_chains)
    check(not problems and not missing, f"scan chains of at most {max_length} flops, one clock each, "
          f"none ending on a synchronizer's first stage, covering every flop" +
          (": " + ", ".join(problems[:6]) if problems else "") + (f", {missing} flops in no chain" if missing else ""))
else:
    print("      scan chains not stitched yet")

print(f"{level}: {len(failures)} floorplan check(s) failed" if failures else f"{level}: floorplan checks passed")
sys.exit(1 if failures else 0)
