# Scan netlist linked against the kit's and macros' LEF and Liberty, held to the routed database and the chain description
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import kit

netlist, description, database, library_dir = sys.argv[1:5]
PASS_THROUGH = ("BUF", "HB", "INV")
TIE_CELLS = ("CORE_TIEHIGH", "CORE_TIELOW")
misses = []


def plain(name):
    """A name without the database's escapes of brackets."""
    return re.sub(r"\\([\[\]])", r"\1", name)


# Netlist linked in a session of its own
tech = Tech()
kit.read_lefs(tech)
design = Design(tech)
design.evalTclString(f"source {kit.PLATFORM}/liberty_suppressions.tcl")
for vt in ("LVT", "RVT", "SLVT"):
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        design.evalTclString(f"read_liberty {library_dir}/asap7sc7p5t_{group}_{vt}_SS.lib")
for macro in kit.MACROS:
    design.evalTclString(f"read_liberty {kit.PLATFORM}/lib/NLDM/{macro}.lib")
design.evalTclString(f"read_verilog {netlist}")
design.evalTclString("link_design txdsp")
linked = design.getBlock()

unmodelled = design.evalTclString(
    "set unmodelled {}\n"
    "foreach cell [get_cells *] { if {[$cell liberty_cell] eq \"NULL\"} { lappend unmodelled [get_property $cell ref_name] } }\n"
    "lsort -unique $unmodelled")
physical_only = {master.getName() for library in tech.getDB().getLibs() for master in library.getMasters()
                 if master.getType() in ("CORE_WELLTAP", "CORE_SPACER")}
for master in unmodelled.split():
    if master not in physical_only:
        misses.append(f"{master} has no Liberty model")

# Instances and connections against the routed database, fill left out
routed = odb.dbDatabase.create()
odb.read_db(routed, database)
block = routed.getChip().getBlock()


def connections(chip_block, skip_fill):
    found = {}
    for inst in chip_block.getInsts():
        if skip_fill and inst.getMaster().getType() == "CORE_SPACER":
            continue
        pins = tuple(sorted((iterm.getMTerm().getName(), plain(iterm.getNet().getName()))
                            for iterm in inst.getITerms()
                            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")))
        found[plain(inst.getName())] = (inst.getMaster().getName(), pins)
    return found


expected = connections(block, True)
written = connections(linked, False)
for name in sorted(expected.keys() - written.keys())[:10]:
    misses.append(f"instance {name} is missing")
for name in sorted(written.keys() - expected.keys())[:10]:
    misses.append(f"instance {name} is not in the database")
changed = [name for name in expected.keys() & written.keys() if expected[name] != written[name]]
misses += [f"instance {name} is {written[name]}, placed {expected[name]}" for name in sorted(changed)[:10]]
ports = {(bterm.getName(), plain(bterm.getNet().getName())) for bterm in block.getBTerms()
         if bterm.getSigType() not in ("POWER", "GROUND")}
linked_ports = {(bterm.getName(), plain(bterm.getNet().getName())) for bterm in linked.getBTerms()}
if ports != linked_ports:
    misses.append(f"ports differ: {sorted(ports ^ linked_ports)[:4]}")


# Chains walked in the linked netlist, flop by flop as the description lists them
def next_stages(net, port, inversions):
    found = [(None, inversions)] if any(bterm.getName() == port for bterm in net.getBTerms()) else []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
            found.append((inst, inversions))
        elif master.startswith(PASS_THROUGH):
            output = next(each for each in inst.getITerms() if each.isOutputSignal())
            if output.getNet() is not None:
                found += next_stages(output.getNet(), port, inversions + master.startswith("INV"))
    return found


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    while not net.getBTerms():
        driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal()).getInst()
        clock_input = driver.findITerm("CLK") if driver.getMaster().getName().startswith("ICG") else \
            next(iterm for iterm in driver.getITerms() if iterm.isInputSignal())
        net = clock_input.getNet()
    return net.getBTerms()[0].getName()


chains = []
listed_spares = []
described_used = {}
with open(description) as text:
    for line in text:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"number": int(words[1]), "flops": []})
        elif words[0] == "flop":
            chains[-1]["flops"].append((int(words[1]), int(words[2]), words[3]))
        elif words[0] == "spare":
            listed_spares.append(words[1])
        elif words[0] == "used_spare":
            described_used[words[1]] = " ".join(words[2:])
        elif words[0] != "end":
            chains[-1][words[0]] = words[1]

scan_in_ports = sorted(bterm.getName() for bterm in linked.getBTerms() if bterm.getName().startswith("scan_in["))
if sorted(chain["scan_in"] for chain in chains) != scan_in_ports:
    misses.append(f"chains start at {sorted(chain['scan_in'] for chain in chains)}, the ports are {scan_in_ports}")
instances = {plain(inst.getName()): inst for inst in linked.getInsts()}
stitched = 0
for chain in chains:
    net = linked.findBTerm(chain["scan_in"]).getNet()
    inversions = 0
    flops = []
    while len(flops) <= len(chain["flops"]):
        stages = next_stages(net, chain["scan_out"], inversions)
        if len(stages) != 1:
            misses.append(f"chain {chain['number']}: {len(stages)} next stages after {len(flops)} flops")
            break
        flop, inversions = stages[0]
        if flop is None:
            break
        flops.append((len(flops) + 1, inversions % 2, plain(flop.getName())))
        inversions += 1
        net = flop.findITerm("QN").getNet()
    if flops != chain["flops"]:
        first = next((index for index, (walked, listed) in enumerate(zip(flops, chain["flops"])) if walked != listed),
                     min(len(flops), len(chain["flops"])))
        misses.append(f"chain {chain['number']}: the netlist has {len(flops)} flops, the description "
                      f"{len(chain['flops'])}, first difference at position {first + 1}")
    if int(chain["length"]) != len(chain["flops"]) or int(chain["scan_out_inversion"]) != inversions % 2:
        misses.append(f"chain {chain['number']}: length or scan_out inversion does not match its flops")
    clocks = {clock_port(instances[name]) for _, _, name in chain["flops"] if name in instances}
    if clocks != {chain["clock"]}:
        misses.append(f"chain {chain['number']}: flops clocked by {sorted(clocks)}, the description says {chain['clock']}")
    stitched += len(flops)
    print(f"netlist: chain {chain['number']} {chain['scan_in']} to {chain['scan_out']} on {chain['clock']}, "
          f"{len(flops)} flops")

scan_flops = sum(master.startswith("SDF") for master, _ in written.values())
if stitched != scan_flops:
    misses.append(f"{stitched} flops in the chains, {scan_flops} scan flops in the netlist")


# Flops outside the chains: spares, and the reset synchronizers with their
# asynchronous reset. The netlist carries no dont_touch, so that is taken from
# the routed database.
def tied(net):
    return net is not None and any(iterm.isOutputSignal() and iterm.getInst().getMaster().getType() in TIE_CELLS
                                   for iterm in net.getITerms())


def spare_fault(inst, dont_touch):
    """Why a cell is no spare (dont_touch, every input tied, no output used), or None for a spare."""
    if not dont_touch:
        return "it is not dont_touch"
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal() and not tied(net):
            return f"its {iterm.getMTerm().getName()} pin is on {plain(net.getName()) if net else 'no net'}"
        if iterm.isOutputSignal() and net is not None and (
                net.getBTerms() or any(load.isInputSignal() for load in net.getITerms())):
            return f"its {iterm.getMTerm().getName()} pin drives {plain(net.getName())}"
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


# Used spares of a metal-only ECO, one per line with its reason
used_spares = {}
used_list = os.environ.get("USED_SPARES", "")
if used_list and not os.path.isfile(used_list):
    misses.append(f"the list of used spares {used_list} does not exist")
elif used_list:
    with open(used_list) as text:
        for number, line in enumerate(text, 1):
            words = line.split(maxsplit=1)
            if not words or words[0].startswith("#"):
                continue
            if not words[0].startswith("spare_") or len(words) < 2 or not re.search(r"[A-Za-z]{2,}", words[1]) \
                    or words[0] in used_spares:
                misses.append(f"line {number} of {used_list} is not a new spare's name followed by its reason")
                continue
            used_spares[words[0]] = " ".join(words[1].split())
for name in used_spares:
    fault = "the netlist has no such cell" if name not in instances else use_fault(instances[name])
    if fault is not None:
        misses.append(f"{name} is listed as a used spare, but {fault}")

dont_touch = {plain(inst.getName()) for inst in block.getInsts() if inst.isDoNotTouch()}
spares = []
used_flops = {}
for name, inst in sorted(instances.items()):
    if not inst.getMaster().getName().startswith("DFF"):
        continue
    fault = spare_fault(inst, name in dont_touch)
    if fault is None:
        spares.append(name)
    elif name in used_spares:
        used_flops[name] = used_spares[name]
    elif name.startswith("spare_"):
        misses.append(f"{name} is named as a spare, but {fault}")
    elif inst.findITerm("RESETN") is None:
        misses.append(f"{name} is a non-scan flop on no chain, and no spare since {fault}")
if spares != sorted(listed_spares):
    misses.append(f"{len(spares)} spare flops in the netlist, {len(listed_spares)} in the description, "
                  f"differing in {sorted(set(spares) ^ set(listed_spares))[:4]}")
if used_flops != described_used:
    misses.append(f"{len(used_flops)} used spare flops in the netlist, {len(described_used)} in the description, "
                  f"differing in {sorted(set(used_flops.items()) ^ set(described_used.items()))[:4]}")

for line in misses[:40]:
    print(line)
if misses:
    print(f"MISS netlist: {len(misses)} differences")
    sys.exit(1)
outside = f", {len(spares)} spare flops outside the chains" if spares else ""
if used_flops:
    outside += f", {len(used_flops)} used spare flops outside the chains"
print(f"PASS netlist: {len(written)} instances linked with the routed connections ({', '.join(sorted(unmodelled.split()))} "
      f"without Liberty), {len(chains)} chains of {stitched} flops as described{outside}")
