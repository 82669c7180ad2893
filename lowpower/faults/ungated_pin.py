# The pilot RAM's clock pin taken off its gate and put on the gate's own clock
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

macro = next(inst for inst in block.getInsts() if inst.getName() == "u_mapper.u_pilot_ram.u_macro")
pin = macro.findITerm("clk")
gate = pin.getNet().getFirstOutput().getInst()
if not gate.getMaster().getName().startswith("ICG"):
    sys.exit(f"FAULT ERROR: the pilot RAM's clock comes from {gate.getName()}, not from a gate")
clock = gate.findITerm("CLK").getNet()
pin.disconnect()
pin.connect(clock)
print(f"{pin.getInst().getName()}/clk moved from {gate.getName()} to {clock.getName()}")
odb.write_db(database, target)
