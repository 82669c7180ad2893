# Core utilization at the floorplan and in the final database
import os
import re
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


def drives_load(iterm):
    net = iterm.getNet()
    return net is not None and bool(net.getBTerms() or any(load.isInputSignal() for load in net.getITerms()))


def use_fault(inst):
    """Why a spare listed as used is not in use (an input tied or open, no output load), or None."""
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and (iterm.getNet() is None or tied(iterm.getNet())):
            return f"its {iterm.getMTerm().getName()} pin is {'tied' if iterm.getNet() else 'on no net'}"
    if not any(drives_load(iterm) for iterm in inst.getITerms() if iterm.isOutputSignal()):
        return "its output drives nothing"
    return None


def read_used_spares(path):
    """Instance names and reasons of the list of used spares, none without a list."""
    used = {}
    if not path:
        return used
    if not os.path.isfile(path):
        sys.exit(f"MISS utilization: the list of used spares {path} does not exist")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split(maxsplit=1)
            if not words or words[0].startswith("#"):
                continue
            if not words[0].startswith("spare_") or len(words) < 2 or not re.search(r"[A-Za-z]{2,}", words[1]) \
                    or words[0] in used:
                sys.exit(f"MISS utilization: line {number} of {path} is not a new spare's name followed by its reason")
            used[words[0]] = words[1].strip()
    return used


# Used spares of a metal-only ECO, which count as logic
used_spares = read_used_spares(os.environ.get("USED_SPARES", ""))


def spare_cells(block):
    """Spares (dont_touch, every input tied, no output used) and the tie cells that feed only them."""
    spares = {inst.getName(): inst for inst in block.getInsts()
              if inst.isDoNotTouch() and inst.getName() not in used_spares
              and all(tied(iterm.getNet()) for iterm in inst.getITerms() if iterm.isInputSignal())
              and not any(loads(iterm.getNet()) or (iterm.getNet() is not None and iterm.getNet().getBTerms())
                          for iterm in inst.getITerms() if iterm.isOutputSignal())}
    for inst in block.getInsts():
        if inst.getMaster().getType() in TIE_CELLS:
            fed = [load for iterm in inst.getITerms() if iterm.isOutputSignal() for load in loads(iterm.getNet())]
            if fed and all(load.getInst().getName() in spares for load in fed):
                spares[inst.getName()] = inst
    return spares.values()


def measure(path, final):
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
    if final:
        for name in used_spares:
            inst = block.findInst(name)
            fault = "the block has no such cell" if inst is None else use_fault(inst)
            if fault is not None:
                sys.exit(f"MISS utilization: {name} is listed as a used spare, but {fault}")
    return area / (core.dx() * core.dy()), spare_area / (core.dx() * core.dy()), core.dx() / dbu, core.dy() / dbu


floorplan, _, floorplan_width, floorplan_height = measure(sys.argv[1], False)
final, final_spares, final_width, final_height = measure(sys.argv[2], True)
spare_text = f" with {100 * final_spares:.2f}% in spare cells" if final_spares else ""
if used_spares:
    spare_text += f", {len(used_spares)} used spares counted as logic"
figures = (f"{100 * floorplan:.1f}% at the floorplan (target {100 * TARGET:.0f}%), {100 * final:.1f}% final{spare_text}, "
           f"core {final_width:.2f} x {final_height:.2f} um")

if abs(floorplan - TARGET) > TOLERANCE:
    print(f"MISS utilization: {figures}")
    sys.exit(1)
if (final_width, final_height) != (floorplan_width, floorplan_height):
    print(f"MISS utilization: {figures}, but the floorplan's core is {floorplan_width:.2f} x {floorplan_height:.2f} um")
    sys.exit(1)
print(f"PASS utilization: {figures}")
