# A copy of a GDS file with one box added to the top cell on one layer
import sys

import klayout.db as db

source, target, layer, datatype = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

# A 1 um square 2 um east of the top cell's extent, where it overlaps no
# other shape and its XOR area is exactly 1 um2
side = int(1 / layout.dbu)
west = top.bbox().right + 2 * side
south = top.bbox().center().y
top.shapes(layout.layer(layer, datatype)).insert(db.Box(west, south, west + side, south + side))
layout.write(target)
print(f"box of 1 um2 drawn on {layer}/{datatype} at {west * layout.dbu:.3f}, {south * layout.dbu:.3f} um")
