# Spare cells for later metal-only ECOs
#
# About 1% of the standard-cell area, in groups spread along every band of
# the strip. Each group has its own tie cell, which holds every input low,
# and every spare is dont_touch. The spare flops are plain flops with clock
# and data tied, so they are on no scan chain.
import os
import re
import sys

import odb
from openroad import Design, Tech

in_odb, floorplan_log, out_odb, record_dir = sys.argv[1:5]

SHARE = 0.01
GROUP = [
    ("nand", "NAND2x1_ASAP7_75t_R", 2),
    ("nor", "NOR2x1_ASAP7_75t_R", 2),
    ("inv", "INVx2_ASAP7_75t_R", 2),
    ("buf", "BUFx2_ASAP7_75t_R", 2),
    ("xor", "XOR2x1_ASAP7_75t_R", 1),
    ("aoi", "AOI21x1_ASAP7_75t_R", 1),
    ("oai", "OAI21x1_ASAP7_75t_R", 1),
    ("flop", "DFFHQNx1_ASAP7_75t_L", 1),
]
TIE = "TIELOx1_ASAP7_75t_R"
HEIGHTS = (0.5, 0.35, 0.65)

tech = Tech()
design = Design(tech)
design.readDb(in_odb)
block = design.getBlock()
masters = {master.getName(): master for lib in tech.getDB().getLibs() for master in lib.getMasters()}
microns = block.getDbUnitsPerMicron()


def area(master):
    return master.getWidth() * master.getHeight() / microns / microns


# Standard-cell area, without fill, taps and macros
cell_area = sum(area(inst.getMaster()) for inst in block.getInsts()
                if inst.getMaster().getType() == "CORE")
group_area = area(masters[TIE]) + sum(area(masters[master]) * count for kind, master, count in GROUP)
groups = round(SHARE * cell_area / group_area)

# Bands as the floorplan placed them
bands = [(name, float(start), float(end)) for name, start, end in
         re.findall(r"^band (\S+): x ([\d.]+) to ([\d.]+) um", open(floorplan_log).read(), re.M)]
if not bands:
    sys.exit(f"SPARES ERROR: no bands in {floorplan_log}")
core = block.getCoreArea()
width = sum(end - start for name, start, end in bands)
counts = [max(2, round(groups * (end - start) / width)) for name, start, end in bands]
places = [[(start + (index + 0.5) * (end - start) / count, index) for index in range(count)]
          for (name, start, end), count in zip(bands, counts)]

# Extra groups beside named logic, where later changes are most likely:
# each line of the SPARE_NEAR file gives an instance-name prefix and a count.
# They are spread 4 um apart around the mean x of that logic's cells.
near_file = os.environ.get("SPARE_NEAR", "")
for line in open(near_file).read().splitlines() if near_file else []:
    if not line.strip() or line.startswith("#"):
        continue
    prefix, number = line.split()
    xs = [inst.getLocation()[0] / microns for inst in block.getInsts() if inst.getName().startswith(prefix)]
    if not xs:
        sys.exit(f"SPARES ERROR: no cell named {prefix}*")
    centre = sum(xs) / len(xs)
    band = next((position for position, (name, start, end) in enumerate(bands) if start <= centre <= end), None)
    if band is None:
        sys.exit(f"SPARES ERROR: {prefix}* lies at x {centre:.1f} um, in no band")
    for offset in range(int(number)):
        places[band].append((centre + 4.0 * (offset - (int(number) - 1) / 2), len(places[band])))
    counts[band] = len(places[band])
    print(f"spare groups near {prefix}: {number} at x {centre:.1f} um in band {bands[band][0]}")

# Macros with their halos, which no group may sit on
macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        halo = 2.0 * microns
        macros.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))


def clear(x, y):
    return not any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in macros)


def spot(x, y):
    """The point nearest to (x, y) in height that is clear of the macros."""
    middle = (core.yMin() + core.yMax()) // 2
    step = int(0.27 * microns)
    for offset in range(0, core.dy() // 2, step):
        for candidate in (y + offset, y - offset):
            if core.yMin() < candidate < core.yMax() and clear(x, candidate):
                return x, candidate
    return x, middle


created = []
report = []
vss = block.findNet("VSS")
vdd = block.findNet("VDD")
for band, ((name, start, end), count) in enumerate(zip(bands, counts)):
    for place_x, index in places[band]:
        x = int(place_x * microns)
        y = int(core.yMin() + HEIGHTS[index % len(HEIGHTS)] * core.dy())
        x, y = spot(x, y)
        prefix = f"spare_{band}_{index}"
        tie = odb.dbInst_create(block, masters[TIE], f"{prefix}_tie")
        tie_net = odb.dbNet_create(block, f"{prefix}_low")
        tie.findITerm("L").connect(tie_net)
        cells = [tie]
        for kind, master_name, number in GROUP:
            for copy in range(number):
                inst = odb.dbInst_create(block, masters[master_name], f"{prefix}_{kind}{copy}")
                for iterm in inst.getITerms():
                    if iterm.isInputSignal():
                        iterm.connect(tie_net)
                cells.append(inst)
        for inst in cells:
            inst.findITerm("VDD").connect(vdd)
            inst.findITerm("VSS").connect(vss)
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            inst.setDoNotTouch(True)
        created += cells
        report.append(f"{prefix} {name} {x / microns:.1f} {y / microns:.1f}")

spare_area = sum(area(inst.getMaster()) for inst in created)
print(f"spare groups: {sum(counts)} in {len(bands)} bands ({', '.join(str(count) for count in counts)})")
print(f"spare cells: {len(created)}, {spare_area:.1f} um2, {100 * spare_area / cell_area:.2f}% of {cell_area:.1f} um2")
os.makedirs(record_dir, exist_ok=True)
with open(os.path.join(record_dir, "spare_cells.txt"), "w") as file:
    for inst in created:
        file.write(f"{inst.getName()} {inst.getMaster().getName()}\n")
with open(os.path.join(record_dir, "spare_groups.txt"), "w") as file:
    file.write("group band x_um y_um\n" + "\n".join(report) + "\n")
odb.write_db(block.getDataBase(), out_odb)
