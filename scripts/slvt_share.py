# SLVT cells as a share of all standard cells
import os
import re
import sys

import odb

LIMIT = 0.35
TIE_CELLS = ("CORE_TIEHIGH", "CORE_TIELOW")

if not os.path.isfile(sys.argv[1]):
    sys.exit(f"MISS slvt_share: {sys.argv[1]} does not exist")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()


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
        sys.exit(f"MISS slvt_share: the list of used spares {path} does not exist")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split(maxsplit=1)
            if not words or words[0].startswith("#"):
                continue
            if not words[0].startswith("spare_") or len(words) < 2 or not re.search(r"[A-Za-z]{2,}", words[1]) \
                    or words[0] in used:
                sys.exit(f"MISS slvt_share: line {number} of {path} is not a new spare's name followed by its reason")
            used[words[0]] = words[1].strip()
    return used


# Used spares of a metal-only ECO count as logic.
used_spares = read_used_spares(os.environ.get("USED_SPARES", ""))
for name in used_spares:
    inst = block.findInst(name)
    fault = "the block has no such cell" if inst is None else use_fault(inst)
    if fault is not None:
        sys.exit(f"MISS slvt_share: {name} is listed as a used spare, but {fault}")

# Spares: dont_touch, every input tied and no output used, with the tie
# cells that feed only them
spares = {inst.getName() for inst in block.getInsts()
          if inst.isDoNotTouch() and inst.getName() not in used_spares
          and all(tied(iterm.getNet()) for iterm in inst.getITerms() if iterm.isInputSignal())
          and not any(loads(iterm.getNet()) or (iterm.getNet() is not None and iterm.getNet().getBTerms())
                      for iterm in inst.getITerms() if iterm.isOutputSignal())}
for inst in block.getInsts():
    if inst.getMaster().getType() in TIE_CELLS:
        fed = [load for iterm in inst.getITerms() if iterm.isOutputSignal() for load in loads(iterm.getNet())]
        if fed and all(load.getInst().getName() in spares for load in fed):
            spares.add(inst.getName())

# Taps, fill and decap cells have no threshold voltage of their own to speak of.
instances = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]
cells = [inst.getMaster() for inst in instances if inst.getName() not in spares]
spare_cells = [inst.getMaster() for inst in instances if inst.getName() in spares]
slvt = [master for master in cells if master.getName().endswith("_SL")]
if not cells:
    sys.exit("MISS slvt_share: the database has no standard cells")


def area(masters):
    return sum(master.getWidth() * master.getHeight() for master in masters)


# Spare cells serve no path, so the share is taken without them and they
# cannot dilute it. The verdict also holds the share with them, so that SLVT
# spares still count.
share = len(slvt) / len(cells)
spare_slvt = [master for master in spare_cells if master.getName().endswith("_SL")]
share_with_spares = (len(slvt) + len(spare_slvt)) / (len(cells) + len(spare_cells))
verdict = "PASS" if max(share, share_with_spares) <= LIMIT else "MISS"
spare_text = f", {len(spare_cells)} spare cells counted apart, {100 * share_with_spares:.1f}% with them" if spare_cells else ""
if used_spares:
    spare_text += f", {len(used_spares)} used spares counted as logic"
print(f"{verdict} slvt_share: {100 * share:.1f}% of {len(cells)} cells are SLVT (limit {100 * LIMIT:.0f}%), "
      f"{100 * area(slvt) / area(cells):.1f}% of their area{spare_text}")
sys.exit(verdict == "MISS")
