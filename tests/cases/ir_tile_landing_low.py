# The top's sign-off IR output with the VDD pin node of g_tile[5].u_tile 25 mV low
import csv
import os
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(os.path.join(target, "ir"), exist_ok=True)
for name in ("VDD.log", "VSS.log", "VSS.voltage.csv"):
    shutil.copyfile(os.path.join(source, "ir", name), os.path.join(target, "ir", name))
layout = os.path.join(target, "layout")
if os.path.lexists(layout):
    os.remove(layout)
os.symlink(os.path.abspath(os.path.join(source, "layout")), layout)

lowered = 0
with open(os.path.join(source, "ir", "VDD.voltage.csv"), newline="") as stream:
    reader = csv.DictReader(stream)
    rows = list(reader)
for row in rows:
    if row["Instance"].replace("\\", "") == "g_tile[5].u_tile":
        row["Voltage"] = f"{float(row['Voltage']) - 0.025:.6f}"
        lowered += 1
if not lowered:
    sys.exit(f"{source} has no VDD node of g_tile[5].u_tile to lower")
with open(os.path.join(target, "ir", "VDD.voltage.csv"), "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=reader.fieldnames)
    writer.writeheader()
    writer.writerows(rows)
print(f"{target}: the IR output of {source} with {lowered} VDD node(s) of g_tile[5].u_tile 25 mV lower")
