# SLVT cells as a share of all standard cells
import os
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


# Spares: dont_touch, every input tied and no output used, with the tie
# cells that feed only them
spares = {inst.getName() for inst in block.getInsts()
          if inst.isDoNotTouch()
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
print(f"{verdict} slvt_share: {100 * share:.1f}% of {len(cells)} cells are SLVT (limit {100 * LIMIT:.0f}%), "
      f"{100 * area(slvt) / area(cells):.1f}% of their area{spare_text}")
sys.exit(verdict == "MISS")
