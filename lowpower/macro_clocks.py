# SRAM clock pins of a 2.0 database: the driver of each, against the table
# of gated and ungated pins
import csv
import os
import sys

import odb
from openroad import Design, Tech

database, table_file, report_file, marks_file = sys.argv[1:5]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
microns = block.getDbUnitsPerMicron()

expected = {}
with open(table_file) as table:
    for row in csv.DictReader((line for line in table if not line.startswith("#")), delimiter="\t"):
        expected[f"{row['instance']}/{row['pin']}"] = row["gated"] == "yes"
if not expected:
    sys.exit(f"MACRO CLOCKS ERROR: no pins in {table_file}")

lines = []
marks = []
misses = 0
seen = set()
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() not in ("clk", "wclk", "rclk"):
            continue
        pin = f"{inst.getName()}/{iterm.getMTerm().getName()}".replace("\\", "")
        seen.add(pin)
        net = iterm.getNet()
        driver = net.getFirstOutput() if net else None
        if pin not in expected:
            print(f"MISS {pin}: not in {table_file}")
            misses += 1
            continue
        if driver is None:
            print(f"MISS {pin}: no driver")
            misses += 1
            continue
        gate = driver.getInst()
        cell = gate.getMaster().getName()
        found, pin_x, pin_y = iterm.getAvgXY()
        box = gate.getBBox()
        gate_x = (box.xMin() + box.xMax()) / 2
        gate_y = (box.yMin() + box.yMax()) / 2
        distance = (abs(gate_x - pin_x) + abs(gate_y - pin_y)) / microns
        wrapper = inst.getName().rsplit(".", 1)[0]
        if expected[pin]:
            ok = cell.startswith("ICG") and gate.getName().startswith(wrapper + ".") and len(net.getITerms()) == 2
            kind = "own gate"
            marks.append(f"{gate.getName()} {cell} {gate_x / microns:.2f} {gate_y / microns:.2f}")
        else:
            ok = gate.getName().startswith("clkbuf_sram_")
            kind = "register-tree leaf"
        lines.append(f"{pin}\t{'gated' if expected[pin] else 'ungated'}\t{gate.getName()}\t{cell}\t{distance:.1f}")
        if not ok:
            print(f"MISS {pin}: driven by {gate.getName()} ({cell}), not by its {kind}")
            misses += 1
for pin in sorted(set(expected) - seen):
    print(f"MISS {pin}: no such SRAM clock pin")
    misses += 1

os.makedirs(os.path.dirname(os.path.abspath(report_file)), exist_ok=True)
with open(report_file, "w") as report:
    report.write("pin\tkind\tdriver\tcell\tdistance_um\n" + "\n".join(sorted(lines)) + "\n")
with open(marks_file, "w") as file:
    file.write("gate cell x_um y_um\n" + "\n".join(sorted(marks)) + "\n")
gated = sum(expected.values())
print(f"{'PASS' if misses == 0 else 'MISS'} macro_clocks: {len(expected)} pins, {gated} to be on their own gates and "
      f"{len(expected) - gated} on register-tree leaves, {misses} misses")
sys.exit(1 if misses else 0)
