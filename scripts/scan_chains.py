# Scan netlist from the database, and each chain's length and inversion
import os
import re
import sys

import odb
from openroad import Design, Tech

CHAINS = 8
PASS_THROUGH = ("BUF", "HB", "INV")
TIE_CELLS = ("CORE_TIEHIGH", "CORE_TIELOW")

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


def tied(net):
    return net is not None and any(iterm.isOutputSignal() and iterm.getInst().getMaster().getType() in TIE_CELLS
                                   for iterm in net.getITerms())


def spare_fault(inst):
    """Why a cell is no spare (dont_touch, every input tied, no output used), or None for a spare."""
    if not inst.isDoNotTouch():
        return "it is not dont_touch"
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal() and not tied(net):
            return f"its {iterm.getMTerm().getName()} pin is on {net.getName() if net else 'no net'}"
        if iterm.isOutputSignal() and net is not None and (
                net.getBTerms() or any(load.isInputSignal() for load in net.getITerms())):
            return f"its {iterm.getMTerm().getName()} pin drives {net.getName()}"
    return None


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
        sys.exit(f"MISS scan_shift: the list of used spares {path} does not exist")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split(maxsplit=1)
            if not words or words[0].startswith("#"):
                continue
            if not words[0].startswith("spare_") or len(words) < 2 or not re.search(r"[A-Za-z]{2,}", words[1]) \
                    or words[0] in used:
                sys.exit(f"MISS scan_shift: line {number} of {path} is not a new spare's name followed by its reason")
            used[words[0]] = words[1].strip()
    return used


used_spares = read_used_spares(os.environ.get("USED_SPARES", ""))
for name in used_spares:
    inst = block.findInst(name)
    fault = "the block has no such cell" if inst is None else use_fault(inst)
    if fault is not None:
        sys.exit(f"MISS scan_shift: {name} is listed as a used spare, but {fault}")

# Flops outside the chains: spares, used spare flops of a metal-only ECO,
# and the reset synchronizers with their asynchronous reset
spare_count = 0
used_count = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("DFF"):
        continue
    fault = spare_fault(inst)
    if fault is None:
        spare_count += 1
    elif inst.getName() in used_spares:
        used_count += 1
    elif inst.getName().startswith("spare_"):
        sys.exit(f"MISS scan_shift: {inst.getName()} is named as a spare, but {fault}")
    elif inst.findITerm("RESETN") is None:
        sys.exit(f"MISS scan_shift: {inst.getName()} is a non-scan flop on no chain, and no spare since {fault}")

# Chains: scan_in through SI and QN to scan_out
flop_count = sum(inst.getMaster().getName().startswith("SDF") for inst in block.getInsts())
plusargs = []
stitched = 0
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
    stitched += length
    print(f"chain {number}: {length} flops, {inversions} inversions")

if stitched != flop_count:
    sys.exit(f"MISS scan_shift: {stitched} flops on the chains, {flop_count} scan flops in the block")
if spare_count:
    plusargs.append(f"+spares={spare_count}")
if used_count:
    plusargs.append(f"+used_spares={used_count}")
if spare_count or used_count:
    used_text = f", {used_count} used spare flops outside the chains" if used_count else ""
    print(f"{stitched} scan flops on {CHAINS} chains, {spare_count} spare flops outside the chains{used_text}")

with open(arguments, "w") as file:
    file.write(" ".join(plusargs) + "\n")

# Cells without signal pins (taps, fill, decap) have no model. They are
# taken out of this session's copy only, and the database is not written.
for inst in list(block.getInsts()):
    if not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in inst.getMaster().getMTerms()):
        odb.dbInst_destroy(inst)
design.evalTclString(f"write_verilog {netlist}")
