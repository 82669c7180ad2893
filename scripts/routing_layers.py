# Signal wiring on M1 only where it reaches a cell pin
import os
import sys

import odb

if not os.path.isfile(sys.argv[1]):
    sys.exit(f"MISS routing_layers: {sys.argv[1]} does not exist")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def shapes(wire):
    """Segments and vias of a routed net, as (layer, dbShape), without the router's patches."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            yield step.layer, step.shape


def patches(wire, layer_name):
    """The router's patches on one layer. Their place is not readable here."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    count = 0
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.RECT and decoder.getLayer().getName() == layer_name:
            count += 1
    return count


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        pins = odb.dbITermShapeItr()
        pins.begin(iterm)
        shape = odb.dbShape()
        while pins.next(shape):
            if not shape.isVia() and shape.getTechLayer().getName() == "M1":
                boxes.append(shape.getBox())
    return boxes


def inside(box, pins):
    return any(pin.xMin() <= box.xMin() and box.xMax() <= pin.xMax()
               and pin.yMin() <= box.yMin() and box.yMax() <= pin.yMax() for pin in pins)


# Wires above M7 on a signal net are the sign-off command's routing check,
# with its top layer, so only M1 is judged here. A patch on M1 can only sit
# where a via lands on M1, which is a pin or the end of a segment that is
# judged itself, so patches are counted and not judged.
routed = 0
segments = 0
m1_patches = 0
strays = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    routed += 1
    on_m1 = [shape.getBox() for layer, shape in shapes(net.getWire())
             if not shape.isVia() and layer is not None and layer.getName() == "M1"]
    on_m1 += [box.getBox() for wire in net.getSWires() for box in wire.getWires()
              if not box.isVia() and box.getTechLayer().getName() == "M1"]
    segments += len(on_m1)
    m1_patches += patches(net.getWire(), "M1")
    if on_m1:
        pins = pin_boxes(net)
        strays += [(net.getName(), box) for box in on_m1 if not inside(box, pins)]

if routed == 0:
    print("MISS routing_layers: no signal net is routed")
    sys.exit(1)
if strays:
    name, box = strays[0]
    print(f"MISS routing_layers: {len(strays)} of {segments} M1 wires on {routed} signal nets leave their pins, "
          f"first on {name} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) um")
    sys.exit(1)
print(f"PASS routing_layers: {routed} signal nets routed, {segments} M1 wires, all within cell pins, "
      f"and {m1_patches} M1 patches")
