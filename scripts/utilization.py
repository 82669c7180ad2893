# Core utilization at the floorplan and in the final database
import os
import sys

import odb

TARGET = 0.52
TOLERANCE = 0.01


def measure(path):
    """Cell and macro area over the core area, and the core's width and height in um."""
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
    return area / (core.dx() * core.dy()), core.dx() / dbu, core.dy() / dbu


floorplan, floorplan_width, floorplan_height = measure(sys.argv[1])
final, final_width, final_height = measure(sys.argv[2])
figures = (f"{100 * floorplan:.1f}% at the floorplan (target {100 * TARGET:.0f}%), {100 * final:.1f}% final, "
           f"core {final_width:.2f} x {final_height:.2f} um")

if abs(floorplan - TARGET) > TOLERANCE:
    print(f"MISS utilization: {figures}")
    sys.exit(1)
if (final_width, final_height) != (floorplan_width, floorplan_height):
    print(f"MISS utilization: {figures}, but the floorplan's core is {floorplan_width:.2f} x {floorplan_height:.2f} um")
    sys.exit(1)
print(f"PASS utilization: {figures}")
