# SLVT cells as a share of all standard cells
import os
import sys

import odb

LIMIT = 0.35

if not os.path.isfile(sys.argv[1]):
    sys.exit(f"MISS slvt_share: {sys.argv[1]} does not exist")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# Taps, fill and decap cells have no threshold voltage of their own to speak of.
cells = [inst.getMaster() for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]
slvt = [master for master in cells if master.getName().endswith("_SL")]
if not cells:
    sys.exit("MISS slvt_share: the database has no standard cells")


def area(masters):
    return sum(master.getWidth() * master.getHeight() for master in masters)


share = len(slvt) / len(cells)
verdict = "PASS" if share <= LIMIT else "MISS"
print(f"{verdict} slvt_share: {100 * share:.1f}% of {len(cells)} cells are SLVT (limit {100 * LIMIT:.0f}%), "
      f"{100 * area(slvt) / area(cells):.1f}% of their area")
sys.exit(verdict == "MISS")
