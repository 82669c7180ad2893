# A placed database whose die is one row taller than the frozen outline
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# One row on the north side keeps the north ports within the floorplan
# check's 1 um of the edge, so the outline is its only miss.
row_height = block.getRows()[0].getSite().getHeight()
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + row_height))
odb.write_db(database, target)
print(f"die grown by {row_height / dbu:.3f} um to the north")
