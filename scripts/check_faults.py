# Damaged copies of a database, each of which one of the checks must fail
import os
import sys

import odb

fault, source, target = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()


def master(name):
    return database.findMaster(name)


def scan_flops():
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")),
                  key=lambda inst: inst.getName())


def logic_cells():
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]


# One scan flop whose scan enable is tied low
if fault == "scan_enable":
    flop = scan_flops()[len(scan_flops()) // 2]
    tie = odb.dbInst_create(block, master("TIELOx1_ASAP7_75t_R"), "fault_tie")
    net = odb.dbNet_create(block, "fault_scan_enable")
    tie.findITerm("L").connect(net)
    flop.findITerm("SE").disconnect()
    flop.findITerm("SE").connect(net)
    print(f"{flop.getName()}: scan enable tied low")

# Six delay cells in series ahead of one register's clock pin
elif fault == "clock_delay":
    flop = scan_flops()[0]
    clock_pin = flop.findITerm("CLK")
    net = clock_pin.getNet()
    clock_pin.disconnect()
    x, y = flop.getLocation()
    for stage in range(6):
        delay = odb.dbInst_create(block, master("HB4xp67_ASAP7_75t_R"), f"fault_delay_{stage}")
        delay.setLocation(x, y)
        delay.setPlacementStatus("PLACED")
        delay.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"fault_clock_{stage}")
        delay.findITerm("Y").connect(net)
    clock_pin.connect(net)
    print(f"{flop.getName()}: clock through six HB4xp67")

# Flops renamed as hold cells, until hold cells are an eighth of the area
elif fault == "hold_area":
    cells = logic_cells()
    total = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    added = 0
    for number, flop in enumerate(scan_flops()):
        if added > total / 8:
            break
        flop.rename(f"hold{900000 + number}")
        added += flop.getMaster().getWidth() * flop.getMaster().getHeight()
    print(f"{number} flops renamed as hold cells")

# Every RVT and LVT cell that has an SLVT twin swapped for it
elif fault == "slvt":
    swapped = 0
    for inst in logic_cells():
        name = inst.getMaster().getName()
        twin = master(name.rsplit("_", 1)[0] + "_SL")
        # dont_touch cells (the spares and their ties) refuse a new master
        if not name.endswith("_SL") and twin is not None and not inst.isDoNotTouch() and inst.swapMaster(twin):
            swapped += 1
    print(f"{swapped} cells swapped to SLVT")

# A signal wire 5 um long on M1, from one flop's D pin
elif fault == "m1_wire":
    flop = scan_flops()[0]
    net = flop.findITerm("D").getNet()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    x, y = flop.findITerm("D").getAvgXY()[1:]
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(tech.findLayer("M1"), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + 5 * dbu, y)
    encoder.end()
    print(f"{net.getName()}: M1 wire added")

# A tenth of the cells removed, as from a smaller netlist
elif fault == "small_netlist":
    cells = logic_cells()
    for inst in cells[::10]:
        odb.dbInst_destroy(inst)
    print(f"{len(cells[::10])} cells removed")

else:
    sys.exit(f"unknown fault {fault}")

os.makedirs(os.path.dirname(target), exist_ok=True)
odb.write_db(database, target)
