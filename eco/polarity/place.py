# New cells legalized into free sites beside their logic, every 1.0 cell locked
#
# Fill comes out only in a window around each new cell, a row or two high,
# widened until the window's free width is twice the cells that want it.
# The 1.0 cells keep their places and go back to their own placement status.
import os
import sys

import odb
from openroad import Design, Tech

in_odb, out_odb, record_dir = sys.argv[1:4]
threads = os.environ.get("NUM_THREADS", "4")

tech = Tech()
design = Design(tech)
design.readDb(in_odb)
block = design.getBlock()
microns = block.getDbUnitsPerMicron()
design.evalTclString(f"set_thread_count {threads}")

new_names = set()
for record in ("eco_cells.txt", "spare_cells.txt"):
    for line in open(os.path.join(record_dir, record)):
        new_names.add(line.split()[0])
new_cells = [block.findInst(name) for name in sorted(new_names)]
if any(inst is None for inst in new_cells):
    sys.exit("PLACE ERROR: a recorded new cell is not in the database")

fillers = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"]
row_height = block.getRows()[0].getSite().getHeight()

# Windows: new cells that share a target share a window
wanted = {}
for inst in new_cells:
    wanted.setdefault(tuple(inst.getLocation()), []).append(inst)


def overlaps(box, window):
    return box.xMin() < window[2] and box.xMax() > window[0] and box.yMin() < window[3] and box.yMax() > window[1]


# Cells other than fill by row, so that each window looks only at its rows
origin = block.getCoreArea().yMin()
by_row = {}
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_SPACER" or inst.getName() in new_names:
        continue
    box = inst.getBBox()
    for row in range((box.yMin() - origin) // row_height, (box.yMax() - origin - 1) // row_height + 1):
        by_row.setdefault(row, []).append((box.xMin(), box.xMax()))


def free_width(window):
    """Row length inside the window that no cell but fill covers."""
    free = 0
    for row in range((window[1] - origin) // row_height, (window[3] - origin - 1) // row_height + 1):
        used = sum(max(0, min(right, window[2]) - max(left, window[0])) for left, right in by_row.get(row, []))
        free += (window[2] - window[0]) - used
    return free


removed = []
windows = []
for (x, y), insts in sorted(wanted.items()):
    need = 2 * sum(inst.getMaster().getWidth() for inst in insts)
    half_width = int(1.0 * microns)
    half_height = row_height
    while True:
        window = (x - half_width, y - half_height, x + half_width, y + half_height + row_height)
        if free_width(window) >= need or half_width > 20 * microns:
            break
        half_width += int(0.5 * microns)
        half_height = 2 * row_height if half_width > 3 * microns else row_height
    windows.append(window)

for inst in fillers:
    box = inst.getBBox()
    if any(overlaps(box, window) for window in windows):
        removed.append(inst.getName())
        odb.dbInst_destroy(inst)
print(f"fill taken out: {len(removed)} cells in {len(windows)} windows")

# Legalize the new cells alone
status = {}
for inst in block.getInsts():
    if inst.getName() in new_names:
        continue
    status[inst.getName()] = inst.getPlacementStatus()
    if inst.getPlacementStatus() in ("PLACED", "FIRM"):
        inst.setPlacementStatus("LOCKED")
before = {inst.getName(): inst.getLocation() for inst in new_cells}
design.evalTclString("detailed_placement")
for inst in block.getInsts():
    if inst.getName() in status:
        inst.setPlacementStatus(status[inst.getName()])
design.evalTclString("check_placement -verbose")

moves = [abs(inst.getLocation()[0] - before[inst.getName()][0]) + abs(inst.getLocation()[1] - before[inst.getName()][1])
         for inst in new_cells]
print(f"new cells placed: {len(new_cells)}, mean move {sum(moves) / len(moves) / microns:.2f} um, "
      f"largest {max(moves) / microns:.2f} um")

spares = {line.split()[0] for line in open(os.path.join(record_dir, "spare_cells.txt"))}
with open(os.path.join(record_dir, "placed_cells.txt"), "w") as file:
    for inst in new_cells:
        box = inst.getBBox()
        kind = "spare" if inst.getName() in spares else "eco"
        file.write(f"{inst.getName()} {kind} {box.xMin() / microns:.3f} {box.yMin() / microns:.3f} "
                   f"{box.xMax() / microns:.3f} {box.yMax() / microns:.3f}\n")
with open(os.path.join(record_dir, "fill_removed.txt"), "w") as file:
    file.write("".join(f"{name}\n" for name in removed))
odb.write_db(block.getDataBase(), out_odb)
