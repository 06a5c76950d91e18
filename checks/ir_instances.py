# Static IR drop on each rail of every tile instance and of the top's own cells, at a multiple of peak power
import csv
import os
import re
import sys

RAILS = ("VDD", "VSS")
failures = []


def stop(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        stop(f"{where}: '{text}' is no number")
    if value != value or abs(value) == float("inf"):
        stop(f"{where}: '{text}' is no number")
    return value


# The solver's report in the run's log gives the voltage that the run held
# the power net at.
def supply_of(level_dir):
    path = os.path.join(level_dir, "ir", "VDD.log")
    if not os.path.isfile(path):
        stop(f"no IR log at {path}")
    with open(path) as stream:
        found = re.findall(r"Supply voltage\s*:\s*(\S+)\s*V", stream.read())
    if len(set(found)) != 1:
        stop(f"{path} states {len(set(found))} supply voltages, not one")
    return number(found[0], path)


# One row for each supply pin of an instance: its name, pin, layer, place
# and voltage. The solver gives a macro one node a supply pin, at the
# macro's centre, so a tile's landing drop is read at that node.
def read_voltages(path):
    if not os.path.isfile(path):
        stop(f"no voltage file at {path}")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        columns = ("Instance", "X location", "Y location", "Voltage")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            stop(f"{path} has no column {', '.join(missing)}")
        nodes = []
        for line, row in enumerate(reader, start=2):
            where = f"{path} line {line}"
            if None in row or None in row.values() or not row["Instance"]:
                stop(f"{where} is not a row of {len(reader.fieldnames)} values with an instance")
            place = (number(row["X location"], where), number(row["Y location"], where))
            nodes.append((row["Instance"].replace("\\", ""), number(row["Voltage"], where), place))
    if not nodes:
        stop(f"{path} holds no node")
    return nodes


# Larger is worse on both rails: the drop below the supply on VDD and the
# rise above ground on VSS.
def worst(nodes, rail, supply, keep):
    found = [(supply - voltage if rail == "VDD" else voltage, instance, place)
             for instance, voltage, place in nodes if keep(instance)]
    return max(found) if found else None


tile_dir = os.environ["TILE_SIGNOFF"]
top_dir = os.environ["TOP_SIGNOFF"]
scale = float(os.environ["POWER_SCALE"])
limit = float(os.environ["LIMIT_PCT"])

# tile instances, from the top's netlist
netlist = os.path.join(top_dir, "layout", "final.v")
if not os.path.isfile(netlist):
    stop(f"no top netlist at {netlist}")
with open(netlist) as stream:
    tiles = sorted(match.group(1).replace("\\", "")
                   for match in re.finditer(r"^\s*scp_tile\s+(\S+)\s*\(", stream.read(), re.MULTILINE))
if not tiles:
    stop(f"{netlist} places no scp_tile")

supply = supply_of(top_dir)
tile_supply = supply_of(tile_dir)
if tile_supply != supply:
    stop(f"the tile's IR run held VDD at {tile_supply:g} V and the top's at {supply:g} V")
print(f"      {len(tiles)} tiles, supply {supply:g} V, drops at {scale:g} times the workload's power, "
      f"at most {limit:g}% of the supply a rail")

# drop at each tile's supply pins in the top, plus the tile's own worst
results = {}
for rail in RAILS:
    tile_nodes = read_voltages(os.path.join(tile_dir, "ir", f"{rail}.voltage.csv"))
    top_nodes = read_voltages(os.path.join(top_dir, "ir", f"{rail}.voltage.csv"))
    inside = worst(tile_nodes, rail, supply, lambda instance: True)
    for tile in tiles:
        landing = worst(top_nodes, rail, supply, lambda instance: instance == tile)
        if landing is None:
            stop(f"{rail}: the top's voltage file has no node at the supply pin of {tile}")
        results[tile, rail] = (landing, inside)
    own = worst(top_nodes, rail, supply, lambda instance: instance not in tiles)
    if own is None:
        stop(f"{rail}: the top's voltage file has no node at a cell of its own")
    results["scp_top", rail] = (own, None)

print(f"{'':18}" + "".join(f" {title:^27}" for title in ("VDD drop", "VSS rise")))
print(f"{'instance':18}" + f" {'top mV':>7} {'tile mV':>8} {f'x{scale:g} %':>10}" * 2)
for instance in tiles + ["scp_top"]:
    line = f"{instance:18}"
    for rail in RAILS:
        landing, inside = results[instance, rail]
        total = landing[0] + (inside[0] if inside else 0)
        share = 100 * scale * total / supply
        line += f" {1e3 * landing[0]:7.2f} {f'{1e3 * inside[0]:.2f}' if inside else '-':>8} {share:10.3f}"
        if share > limit:
            failures.append(f"{instance} {rail}: {share:.3f}% of the supply at {scale:g} times peak power, "
                            f"over {limit:g}% ({1e3 * total:.2f} mV at the workload's power)")
    print(line)
for rail in RAILS:
    drop, instance, (x, y) = results["scp_top", rail][0]
    print(f"      worst {rail} node of the top's own cells: {instance} at ({x:g}, {y:g}) um")

for failure in failures:
    print(f"FAIL  {failure}")
print(f"{len(failures)} instance rail(s) over {limit:g}%" if failures else
      f"every instance within {limit:g}% on both rails")
sys.exit(1 if failures else 0)
