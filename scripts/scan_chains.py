# Scan netlist from the database, and each chain's length and inversion
import os
import sys

import odb
from openroad import Design, Tech

CHAINS = 8
PASS_THROUGH = ("BUF", "HB", "INV")

database, netlist, arguments = sys.argv[1:4]
if not os.path.isfile(database):
    sys.exit(f"MISS scan_shift: {database} does not exist")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()


def next_stage(net, port):
    """Scan inputs and the chain's output port reached from a net through buffers and inverters."""
    found = [(None, 0)] if any(bterm.getName() == port for bterm in net.getBTerms()) else []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
            found.append((inst, 0))
        elif master.startswith(PASS_THROUGH):
            output = next(each for each in inst.getITerms() if each.isOutputSignal())
            if output.getNet() is not None:
                inverted = 1 if master.startswith("INV") else 0
                found += [(flop, inversions + inverted) for flop, inversions in next_stage(output.getNet(), port)]
    return found


# Chains: scan_in through SI and QN to scan_out
flop_count = sum(inst.getMaster().getName().startswith("SDF") for inst in block.getInsts())
plusargs = []
for number in range(CHAINS):
    port = f"scan_out[{number}]"
    net = block.findBTerm(f"scan_in[{number}]").getNet()
    length = 0
    inversions = 0
    while True:
        stages = next_stage(net, port)
        if len(stages) != 1:
            sys.exit(f"MISS scan_shift: chain {number} has {len(stages)} next stages after {length} flops")
        flop, inverted = stages[0]
        inversions += inverted
        if flop is None:
            break
        length += 1
        inversions += 1
        net = flop.findITerm("QN").getNet()
        if length > flop_count:
            sys.exit(f"MISS scan_shift: chain {number} loops")
    plusargs += [f"+length{number}={length}", f"+invert{number}={inversions % 2}"]
    print(f"chain {number}: {length} flops, {inversions} inversions")

with open(arguments, "w") as file:
    file.write(" ".join(plusargs) + "\n")

# Cells without signal pins (taps, fill, decap) have no model. They are
# taken out of this session's copy only, and the database is not written.
for inst in list(block.getInsts()):
    if not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in inst.getMaster().getMTerms()):
        odb.dbInst_destroy(inst)
design.evalTclString(f"write_verilog {netlist}")
