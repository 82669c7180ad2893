# Floorplan and scan targets held against a placed database and the flow's settings
import csv
import os
import re
import sys

import odb
from openroad import Design, Tech

# Frozen outline in um, from the specification's floorplan section, and the
# core aspect that goes with it
FROZEN_DIE = (0.0, 0.0, 294.678, 68.850)
FROZEN_CORE = (2.160, 2.160, 292.518, 66.690)
ASPECT = 4.5
DIE_MARGIN_UM = 2.16

# A derivative's outline, as the floorplan stage takes it: FLOW_OUTLINE
# gives the core as WIDTHxHEIGHT in um, with the die the same margin outside
# it, and sets the aspect that is expected with it
if os.environ.get("FLOW_OUTLINE"):
    match = re.fullmatch(r"(\d+\.\d+)x(\d+\.\d+)", os.environ["FLOW_OUTLINE"])
    if match is None:
        sys.exit(f"MISS FLOW_OUTLINE {os.environ['FLOW_OUTLINE']!r} is not WIDTHxHEIGHT in um")
    width, height = float(match.group(1)), float(match.group(2))
    FROZEN_CORE = (DIE_MARGIN_UM, DIE_MARGIN_UM, DIE_MARGIN_UM + width, DIE_MARGIN_UM + height)
    FROZEN_DIE = (0.0, 0.0, width + 2 * DIE_MARGIN_UM, height + 2 * DIE_MARGIN_UM)
    ASPECT = width / height
OUTLINE_TOLERANCE_UM = 0.001
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
MACRO_AREA_UM2 = 3532.0
CHANNEL_UM = 10.0
HALO_UM = 2.0
TALL_MACRO = "fakeregfile_128x64"
SIGNAL_LAYERS = "M2-M7"
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PIN_LAYER = "M9"

# Edge and span along it, as fractions of the core side from its west or south end
PORT_SIDES = [
    (r"fr_.*", "north", 0.0, 1 / 3),
    (r"clk_dsp|clk_half|rst_dsp_n|rst_half_n", "north", 1 / 3, 2 / 3),
    (r"fb_.*|clk_rx|rst_rx_n", "west", 0.0, 1.0),
    (r"apb_.*|clk_apb|rst_apb_n", "east", 0.0, 1.0),
    (r"dac_.*", "south", 2 / 3, 1.0),
    (r"scan_.*", "north south", 0.0, 1.0),
]
CHAINS = {0: "clk_dsp", 1: "clk_dsp", 2: "clk_dsp", 3: "clk_dsp", 4: "clk_dsp", 5: "clk_half", 6: "clk_rx", 7: "clk_apb"}
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_")
TIE_CELLS = ("CORE_TIEHIGH", "CORE_TIELOW")
FIRST_STAGE = re.compile(r"(^|\.)stage1(\\\[\d+\\\])?\$")

database = sys.argv[1]
flow_dir = os.environ.get("FLOW_DIR", os.path.dirname(database))
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
misses = []


def um(value):
    return value / dbu


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


core = block.getCoreArea()
core_box = (um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax()))
core_width = core_box[2] - core_box[0]
core_height = core_box[3] - core_box[1]
die = block.getDieArea()
die_box = (um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax()))

# The outline frozen at RTL freeze
for name, box, frozen in (("die", die_box, FROZEN_DIE), ("core", core_box, FROZEN_CORE)):
    text = " ".join(f"{value:.3f}" for value in box)
    print(f"{name} {text} um")
    if any(abs(value - target) > OUTLINE_TOLERANCE_UM for value, target in zip(box, frozen)):
        miss(f"{name} is {text} um, not the frozen {' '.join(f'{value:.3f}' for value in frozen)} um")

# Utilization at the floorplan, from the synthesized cell area: cells and
# macros over the core area, with the macro halos counted as free area
with open(f"{flow_dir}/1_synth_units.tsv") as report:
    cell_area = sum(float(row["area_um2"]) for row in csv.DictReader(report, delimiter="\t"))
utilization = (cell_area + MACRO_AREA_UM2) / (core_width * core_height)
print(f"utilization at the floorplan {utilization:.3f}, core {core_width:.2f} x {core_height:.2f} um")
if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
    miss(f"utilization at the floorplan is {utilization:.3f}, not {UTILIZATION}")
if abs(core_width / core_height - ASPECT) > 0.05:
    miss(f"core aspect is {core_width / core_height:.2f}, not {ASPECT:.2f}")

# Macros: inside the core, flush north or south, pins facing their logic
macros = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    macro = {
        "name": inst.getName(), "master": inst.getMaster().getName(), "orient": inst.getOrient(),
        "box": (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())),
    }
    macro["pins"] = "east" if macro["orient"] == "MY" else "west"
    macros.append(macro)

    left, bottom, right, top = macro["box"]
    if left < core_box[0] or right > core_box[2] or bottom < core_box[1] or top > core_box[3]:
        miss(f"{macro['name']} lies outside the core")
    if bottom - core_box[1] > 0.1 and core_box[3] - top > 0.1:
        miss(f"{macro['name']} is flush with neither the north nor the south core edge")
    if macro["orient"] not in ("R0", "MY"):
        miss(f"{macro['name']} is placed {macro['orient']}, so its pins are not on a side")

    # Fewer of the cells on its signal pins lie beyond its back than beyond
    # its pin side. Cells above or below it suit either side.
    west = east = 0
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        for other in net.getITerms():
            cell = other.getInst()
            if cell != inst and not cell.getMaster().isBlock() and cell.isPlaced():
                box = cell.getBBox()
                x = um(box.xMin() + box.xMax()) / 2
                west += x < left
                east += x > right
    front, back = (east, west) if macro["pins"] == "east" else (west, east)
    if back > front:
        miss(f"{macro['name']} has its pins {macro['pins']}, but {back} of its cells lie behind it and {front} in front")

if len(macros) != 14:
    miss(f"{len(macros)} macros, not 14")


def channel(macro):
    left, bottom, right, top = macro["box"]
    if macro["pins"] == "east":
        return (right, bottom, right + CHANNEL_UM, top)
    return (left - CHANNEL_UM, bottom, left, top)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


# Channels, keep-outs and x ranges
for macro in macros:
    pin_channel = channel(macro)
    if pin_channel[0] < core_box[0] - 1e-6 or pin_channel[2] > core_box[2] + 1e-6:
        miss(f"{macro['name']} has no {CHANNEL_UM} um channel inside the core on its pin side")
    for other in macros:
        if other is macro:
            continue
        if overlap(grow(macro["box"], HALO_UM), grow(other["box"], HALO_UM)):
            miss(f"{macro['name']} and {other['name']} are within their halos")
        if overlap(pin_channel, grow(other["box"], HALO_UM)):
            miss(f"{other['name']} lies in the pin channel of {macro['name']}")
        share_x = macro["box"][0] < other["box"][2] and other["box"][0] < macro["box"][2]
        if share_x and macro["name"] < other["name"]:
            if macro["master"] == TALL_MACRO and other["master"] == TALL_MACRO:
                miss(f"{macro['name']} and {other['name']} are tall register files in one x range")
            gap = max(macro["box"][1], other["box"][1]) - min(macro["box"][3], other["box"][3])
            if gap < CHANNEL_UM:
                miss(f"{macro['name']} and {other['name']} share an x range with {gap:.1f} um between them")

# Keep-outs: a hard blockage over each halo, and once the placement is
# legal, no cell inside one
blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
for macro in macros:
    halo = grow(macro["box"], HALO_UM)
    if not any(um(box.xMin()) <= halo[0] + 1e-3 and um(box.yMin()) <= halo[1] + 1e-3
               and um(box.xMax()) >= halo[2] - 1e-3 and um(box.yMax()) >= halo[3] - 1e-3 for box in blockages):
        miss(f"{macro['name']} has no hard blockage over its halo")

rows = {row.getOrigin()[1]: (row.getOrigin()[0], row.getSite().getWidth()) for row in block.getRows()}
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
legal = all(inst.getLocation()[1] in rows
            and (inst.getLocation()[0] - rows[inst.getLocation()[1]][0]) % rows[inst.getLocation()[1]][1] == 0
            for inst in cells)
if legal:
    halo_cells = 0
    for inst in cells:
        box = inst.getBBox()
        cell = (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))
        if any(overlap(cell, grow(macro["box"], HALO_UM - 0.01)) for macro in macros):
            halo_cells += 1
    if halo_cells:
        miss(f"{halo_cells} cells lie within a macro halo")
else:
    print("placement not legalized yet, so cells in halos are not judged")

# Ports on their interface edges
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    side = next((rule for rule in PORT_SIDES if re.fullmatch(rule[0], name)), None)
    if side is None:
        miss(f"port {name} has no interface edge")
        continue
    box = bterm.getBBox()
    x, y = um(box.xCenter()), um(box.yCenter())
    die = block.getDieArea()
    edges = {
        "north": abs(um(die.yMax()) - y) < 1.0, "south": abs(y - um(die.yMin())) < 1.0,
        "west": abs(x - um(die.xMin())) < 1.0, "east": abs(um(die.xMax()) - x) < 1.0,
    }
    edge = next((edge for edge, on in edges.items() if on), None)
    if edge not in side[1].split():
        miss(f"port {name} is on the {edge} edge, not {side[1]}")
        continue
    along = (x - core_box[0]) / core_width if edge in ("north", "south") else (y - core_box[1]) / core_height
    if not side[2] - 0.01 <= along <= side[3] + 0.01:
        miss(f"port {name} lies at {along:.2f} of the {edge} edge, outside {side[2]:.2f} to {side[3]:.2f}")

# Routing layers: signals M2 to M7, an M8 and M9 mesh for supply with its pins on M9
settings = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "load.tcl")).read()
if f"set_routing_layers -signal {SIGNAL_LAYERS}" not in settings:
    miss(f"the flow does not route signals on {SIGNAL_LAYERS}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        straps = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() in SUPPLY_LAYERS}
        if straps != SUPPLY_LAYERS:
            miss(f"supply net {net.getName()} has straps on {sorted(straps)}, not {sorted(SUPPLY_LAYERS)}")
    elif net.getWire() is not None:
        layers = set()
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                if not step.shape.isVia():
                    layers.add(step.layer.getName())
        if layers & {"M1", "M8", "M9"}:
            miss(f"signal net {net.getName()} is routed on {sorted(layers & {'M1', 'M8', 'M9'})}")
for name in ("VDD", "VSS"):
    bterm = block.findBTerm(name)
    layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()} if bterm else set()
    if layers != {SUPPLY_PIN_LAYER}:
        miss(f"supply pins of {name} are on {sorted(layers)}, not {SUPPLY_PIN_LAYER}")


# Scan chains: from each scan_in through SI and QN to its scan_out, in one domain
def clock_of(net):
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            for pin in ("CLK", "A"):
                if inst.findITerm(pin) is not None and not SCAN_FLOP.match(inst.getMaster().getName()):
                    return clock_of(inst.findITerm(pin).getNet())
    return None


def load_flop(net):
    """The scan flop whose SI the net drives, through buffers."""
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and SCAN_FLOP.match(inst.getMaster().getName()) and iterm.getMTerm().getName() == "SI":
            return inst
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
            found = load_flop(inst.findITerm("Y").getNet())
            if found is not None:
                return found
    return None


def reaches_port(net, port):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    return any(iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB"))
               and reaches_port(iterm.getInst().findITerm("Y").getNet(), port) for iterm in net.getITerms())


scan_flops = {inst.getName() for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
chained = set()
stitched = any(block.findBTerm(f"scan_in[{number}]").getNet().getITerms() for number in CHAINS)
for number, clock in CHAINS.items():
    if not stitched:
        break
    flop = load_flop(block.findBTerm(f"scan_in[{number}]").getNet())
    length = 0
    last = None
    while flop is not None and flop.getName() not in chained:
        chained.add(flop.getName())
        length += 1
        last = flop
        flop_clock = clock_of(flop.findITerm("CLK").getNet())
        if flop_clock != clock:
            miss(f"chain {number} of {clock} holds {flop.getName()} of {flop_clock}")
        flop = load_flop(flop.findITerm("QN").getNet())
    if last is None or not reaches_port(last.findITerm("QN").getNet(), f"scan_out[{number}]"):
        miss(f"chain {number} does not reach scan_out[{number}]")
    elif FIRST_STAGE.search(last.getName()):
        miss(f"chain {number} ends on the synchronizer stage {last.getName()}")
    print(f"chain {number}: {clock}, {length} flops")
if stitched and chained != scan_flops:
    miss(f"{len(scan_flops - chained)} scan flops are on no chain")
if not stitched:
    print("chains are not stitched yet")


# Flops outside the chains: spares, and the reset synchronizers with their
# asynchronous reset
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


# Used spares of a metal-only ECO, one per line with its reason. A used
# spare flop is a functional flop outside the chains, accepted only when it
# is listed and wired into logic.
used_spares = {}
used_list = os.environ.get("USED_SPARES", "")
if used_list and not os.path.isfile(used_list):
    miss(f"the list of used spares {used_list} does not exist")
elif used_list:
    with open(used_list) as text:
        for number, line in enumerate(text, 1):
            words = line.split(maxsplit=1)
            if not words or words[0].startswith("#"):
                continue
            if not words[0].startswith("spare_") or len(words) < 2 or not re.search(r"[A-Za-z]{2,}", words[1]) \
                    or words[0] in used_spares:
                miss(f"line {number} of {used_list} is not a new spare's name followed by its reason")
                continue
            used_spares[words[0]] = words[1].strip()
for name in used_spares:
    inst = block.findInst(name)
    fault = "the block has no such cell" if inst is None else use_fault(inst)
    if fault is not None:
        miss(f"{name} is listed as a used spare, but {fault}")

spare_flops = 0
used_flops = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("DFF"):
        continue
    fault = spare_fault(inst)
    if fault is None:
        spare_flops += 1
    elif inst.getName() in used_spares:
        used_flops.append(inst.getName())
    elif inst.getName().startswith("spare_"):
        miss(f"{inst.getName()} is named as a spare, but {fault}")
    elif inst.findITerm("RESETN") is None:
        miss(f"{inst.getName()} is a non-scan flop on no chain, and no spare since {fault}")
if spare_flops or used_flops:
    on_chains = f"{len(chained)} scan flops on {len(CHAINS)} chains, " if stitched else ""
    used_text = f", {len(used_flops)} used spare flops outside the chains" if used_flops else ""
    print(f"{on_chains}{spare_flops} spare flops outside the chains{used_text}")
for name in sorted(used_flops):
    print(f"used spare {name}: functional flop on {clock_of(block.findInst(name).findITerm('CLK').getNet())}, "
          f"{used_spares[name]}")

print(f"{len(misses)} misses")
sys.exit(1 if misses else 0)
