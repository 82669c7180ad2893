# Spare-cell groups placed into free sites of a copy of a routed database
import argparse

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--clock-one-flop", action="store_true",
                    help="hang the first spare flop of SOURCE on the clock net of its nearest scan flop instead")
parser.add_argument("--use-flop", metavar="NAME",
                    help="wire spare flop NAME of SOURCE in ahead of the D pin of its nearest scan flop, on that "
                         "flop's clock, as a metal-only ECO would use it")
parser.add_argument("--verilog", help="also write the netlist of TARGET without fill")
arguments = parser.parse_args()

# One group for each band of the strip, as fractions of the core width
BANDS = (0.06, 0.18, 0.35, 0.53, 0.72, 0.91)
TIE = "TIELOx1_ASAP7_75t_L"
KINDS = {
    "nand2": "NAND2xp5_ASAP7_75t_L",
    "nor2": "NOR2xp33_ASAP7_75t_L",
    "inv": "INVx1_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "xor2": "XOR2xp5_ASAP7_75t_L",
    "aoi21": "AOI21xp5_ASAP7_75t_L",
    "oai21": "OAI21xp5_ASAP7_75t_L",
    "flop": "DFFHQNx1_ASAP7_75t_L",
}
FILLER_SITE = "FILLERxp5_ASAP7_75t_L"

tech = Tech()
design = Design(tech)
design.readDb(arguments.source)
block = design.getBlock()
database = block.getDataBase()
core = block.getCoreArea()


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def free_spans():
    """Runs of abutting fill cells in each row, as [x, y, width, fill cells]."""
    rows = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE_SPACER":
            rows.setdefault(inst.getLocation()[1], []).append(inst)
    spans = []
    for y, fills in rows.items():
        fills.sort(key=lambda inst: inst.getLocation()[0])
        for inst in fills:
            x = inst.getLocation()[0]
            if spans and spans[-1][1] == y and spans[-1][0] + spans[-1][2] == x:
                spans[-1][2] += inst.getMaster().getWidth()
                spans[-1][3].append(inst)
            else:
                spans.append([x, y, inst.getMaster().getWidth(), [inst]])
    return spans


def place(inst, spans, target):
    """Puts a cell at the west end of the nearest run of fill wide enough for it, and refills what is left over."""
    width = inst.getMaster().getWidth()
    span = min((span for span in spans if span[2] >= width), key=lambda span: distance(span[:2], target))
    x, y = span[0], span[1]
    orient = span[3][0].getOrient()
    site = database.findMaster(FILLER_SITE)
    kept = []
    for fill in span[3]:
        fill_x = fill.getLocation()[0]
        fill_end = fill_x + fill.getMaster().getWidth()
        if fill_x >= x + width:
            kept.append(fill)
            continue
        odb.dbInst_destroy(fill)
        for site_x in range(max(fill_x, x + width), fill_end, site.getWidth()):
            refill = odb.dbInst_create(block, site, f"refill_{site_x}_{y}")
            refill.setOrient(orient)
            refill.setLocation(site_x, y)
            refill.setPlacementStatus("PLACED")
            kept.append(refill)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    span[0] += width
    span[2] -= width
    span[3] = sorted(kept, key=lambda fill: fill.getLocation()[0])


def add_groups():
    spans = free_spans()
    spares = []
    rows = sorted({row.getOrigin()[1] for row in block.getRows()})
    for group, fraction in enumerate(BANDS):
        target = (core.xMin() + int(fraction * core.dx()), rows[len(rows) * (group % 3 + 1) // 4])
        # A net named like its tie cell would make the netlist illegal Verilog.
        net = odb.dbNet_create(block, f"spare_{group}_low")
        tie = odb.dbInst_create(block, database.findMaster(TIE), f"spare_{group}_tie")
        tie.findITerm("L").connect(net)
        place(tie, spans, target)
        spares.append(tie)
        for kind, master in KINDS.items():
            inst = odb.dbInst_create(block, database.findMaster(master), f"spare_{group}_{kind}")
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    iterm.connect(net)
            place(inst, spans, target)
            spares.append(inst)

    # Supplies first, since global connection skips dont_touch cells
    block.globalConnect(False, False)
    for inst in spares:
        inst.setDoNotTouch(True)
    print(f"{len(BANDS)} spare groups of {len(KINDS) + 1} cells added")


# The damage: a spare flop that a real clock reaches
def clock_one_flop():
    spare = min((inst for inst in block.getInsts()
                 if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("DFF")),
                key=lambda inst: inst.getName())
    where = spare.getLocation()
    neighbour = min((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")),
                    key=lambda inst: distance(inst.getLocation(), where))
    clock = neighbour.findITerm("CLK").getNet()

    # The database refuses to rewire a dont_touch cell, so the flag is
    # lifted for the change and set again.
    spare.setDoNotTouch(False)
    spare.findITerm("CLK").disconnect()
    spare.findITerm("CLK").connect(clock)
    spare.setDoNotTouch(True)
    print(f"{spare.getName()} clocked from {clock.getName()}, the clock of {neighbour.getName()}")


# A used spare flop: clocked, its D on logic and its QN driving a load
def use_flop(name):
    spare = block.findInst(name)
    if spare is None or not spare.getMaster().getName().startswith("DFF"):
        raise SystemExit(f"add_spares: {name} is no flop of {arguments.source}")
    where = spare.getLocation()
    neighbour = min((inst for inst in block.getInsts()
                     if inst.getMaster().getName().startswith("SDF") and not inst.isDoNotTouch()),
                    key=lambda inst: distance(inst.getLocation(), where))
    clock = neighbour.findITerm("CLK").getNet()
    data = neighbour.findITerm("D").getNet()
    output = odb.dbNet_create(block, f"{name}_qn")
    spare.setDoNotTouch(False)
    for pin, net in (("CLK", clock), ("D", data), ("QN", output)):
        spare.findITerm(pin).disconnect()
        spare.findITerm(pin).connect(net)
    spare.setDoNotTouch(True)
    neighbour.findITerm("D").disconnect()
    neighbour.findITerm("D").connect(output)
    print(f"{name} clocked from {clock.getName()}, D from {data.getName()}, QN to the D pin of {neighbour.getName()}")


if arguments.use_flop:
    use_flop(arguments.use_flop)
elif arguments.clock_one_flop:
    clock_one_flop()
else:
    add_groups()
odb.write_db(database, arguments.target)

# Netlist as the scan view writes it, for a database whose scan view is refused
if arguments.verilog:
    for inst in list(block.getInsts()):
        if inst.getMaster().getType() == "CORE_SPACER":
            odb.dbInst_destroy(inst)
    design.evalTclString(f"write_verilog {arguments.verilog}")
