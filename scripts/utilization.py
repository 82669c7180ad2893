# Core utilization at the floorplan and in the final database
import os
import sys

import odb

TARGET = 0.52
TOLERANCE = 0.01
TIE_CELLS = ("CORE_TIEHIGH", "CORE_TIELOW")


def tied(net):
    return net is not None and any(iterm.isOutputSignal() and iterm.getInst().getMaster().getType() in TIE_CELLS
                                   for iterm in net.getITerms())


def loads(net):
    return [] if net is None else [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def spare_cells(block):
    """Spares (dont_touch, every input tied, no output used) and the tie cells that feed only them."""
    spares = {inst.getName(): inst for inst in block.getInsts()
              if inst.isDoNotTouch()
              and all(tied(iterm.getNet()) for iterm in inst.getITerms() if iterm.isInputSignal())
              and not any(loads(iterm.getNet()) or (iterm.getNet() is not None and iterm.getNet().getBTerms())
                          for iterm in inst.getITerms() if iterm.isOutputSignal())}
    for inst in block.getInsts():
        if inst.getMaster().getType() in TIE_CELLS:
            fed = [load for iterm in inst.getITerms() if iterm.isOutputSignal() for load in loads(iterm.getNet())]
            if fed and all(load.getInst().getName() in spares for load in fed):
                spares[inst.getName()] = inst
    return spares.values()


def measure(path):
    """Cell and macro area over the core area, the spare cells' share of it, and the core's width and height in um."""
    if not os.path.isfile(path):
        sys.exit(f"MISS utilization: {path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    # Fill and decap cells take up space that is left over, so they are not counted.
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getMaster().getType() != "CORE_SPACER")
    spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spare_cells(block))
    return area / (core.dx() * core.dy()), spare_area / (core.dx() * core.dy()), core.dx() / dbu, core.dy() / dbu


floorplan, _, floorplan_width, floorplan_height = measure(sys.argv[1])
final, final_spares, final_width, final_height = measure(sys.argv[2])
spare_text = f" with {100 * final_spares:.2f}% in spare cells" if final_spares else ""
figures = (f"{100 * floorplan:.1f}% at the floorplan (target {100 * TARGET:.0f}%), {100 * final:.1f}% final{spare_text}, "
           f"core {final_width:.2f} x {final_height:.2f} um")

if abs(floorplan - TARGET) > TOLERANCE:
    print(f"MISS utilization: {figures}")
    sys.exit(1)
if (final_width, final_height) != (floorplan_width, floorplan_height):
    print(f"MISS utilization: {figures}, but the floorplan's core is {floorplan_width:.2f} x {floorplan_height:.2f} um")
    sys.exit(1)
print(f"PASS utilization: {figures}")
