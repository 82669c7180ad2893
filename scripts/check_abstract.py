# LEF abstract read back into OpenDB and held to the routed database
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import kit

abstract, database = sys.argv[1:3]
ROUTING_OBSTRUCTIONS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER = "M9"

routed = odb.dbDatabase.create()
odb.read_db(routed, database)
block = routed.getChip().getBlock()
units = block.getDbUnitsPerMicron()

views = odb.dbDatabase.create()
odb.read_lef(views, kit.TECH_LEF)
library = odb.read_lef(views, abstract)
master = library.findMaster(block.getName()) if library else None
if master is None:
    sys.exit(f"MISS abstract: {abstract} has no macro {block.getName()}")
misses = []


def boxes(shapes):
    return sorted((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                  for shape in shapes)


def side(box, width, height):
    _, x_min, y_min, x_max, y_max = box
    edges = [name for name, touches in (("west", x_min == 0), ("east", x_max == width),
                                        ("south", y_min == 0), ("north", y_max == height)) if touches]
    return "/".join(edges) or "inside"


# Outline
die = block.getDieArea()
if master.getType() != "BLOCK":
    misses.append(f"class {master.getType()}, not BLOCK")
if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
    misses.append(f"size {master.getWidth() / units} x {master.getHeight() / units} um, "
                  f"die {die.dx() / units} x {die.dy() / units} um")

# Pins: direction, use, layer and shape as placed
sides = {}
for bterm in block.getBTerms():
    mterm = master.findMTerm(bterm.getName())
    if mterm is None:
        misses.append(f"pin {bterm.getName()} is missing")
        continue
    if (mterm.getIoType(), mterm.getSigType()) != (bterm.getIoType(), bterm.getSigType()):
        misses.append(f"pin {bterm.getName()} is {mterm.getIoType()} {mterm.getSigType()}, "
                      f"placed {bterm.getIoType()} {bterm.getSigType()}")
    placed = boxes(box for bpin in bterm.getBPins() for box in bpin.getBoxes())
    written = boxes(box for mpin in mterm.getMPins() for box in mpin.getGeometry())
    if placed != written:
        misses.append(f"pin {bterm.getName()} shapes {written[:2]}, placed {placed[:2]}")
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box[0] for box in written}
        if layers != {SUPPLY_LAYER}:
            misses.append(f"supply pin {bterm.getName()} on {sorted(layers)}, not {SUPPLY_LAYER}")
        sides[f"{bterm.getName()} on {SUPPLY_LAYER}"] = len(written)
    else:
        for box in written:
            where = (box[0], side(box, master.getWidth(), master.getHeight()))
            sides[where] = sides.get(where, 0) + 1
extra = {mterm.getName() for mterm in master.getMTerms()} - {bterm.getName() for bterm in block.getBTerms()}
misses += [f"pin {name} is not in the database" for name in sorted(extra)]

# Obstructions: every signal layer covered, nothing over the supply pins
outline = (0, 0, master.getWidth(), master.getHeight())
obstructions = boxes(master.getObstructions())
covered = {box[0] for box in obstructions if box[1:] == outline}
for layer in ROUTING_OBSTRUCTIONS:
    if layer not in covered:
        misses.append(f"no obstruction over the outline on {layer}")
if any(box[0] == SUPPLY_LAYER for box in obstructions):
    misses.append(f"an obstruction on {SUPPLY_LAYER} covers the supply pins")

for where, count in sorted(sides.items(), key=str):
    print(f"abstract: {' '.join(where) if isinstance(where, tuple) else where}: {count}")
print(f"abstract: obstructions on {', '.join(box[0] for box in obstructions)}")
for line in misses[:40]:
    print(line)
if misses:
    print(f"MISS abstract: {len(misses)} differences from the routed database")
    sys.exit(1)
print(f"PASS abstract: {master.getWidth() / units} x {master.getHeight() / units} um, "
      f"{len(list(master.getMTerms()))} pins as placed, obstructions on {ROUTING_OBSTRUCTIONS[0]} to {ROUTING_OBSTRUCTIONS[-1]}")
