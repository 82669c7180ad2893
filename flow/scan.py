# Scan flops swapped in before placement, chains stitched by location after it
import os
import re
import sys

import odb
from openroad import Design, Tech

# Chains per clock, numbered as the scan ports
CHAINS = {"clk_dsp": [0, 1, 2, 3, 4], "clk_half": [5], "clk_rx": [6], "clk_apb": [7]}
COLUMN_UM = 6.0
OUTPUT_BUFFER = "BUFx2_ASAP7_75t_L"
FLOP = re.compile(r"DFFHQNx([123])_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"SDFHx[1234]_ASAP7_75t_(L|R|SL)$")
FIRST_STAGE = re.compile(r"(^|\.)stage1(\\\[\d+\\\])?\$")

step = sys.argv[1]
flow_dir = os.environ["FLOW_DIR"]
tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {os.environ['NUM_THREADS']}")
design.readDb(f"{flow_dir}/4_pdn.odb" if step == "swap" else f"{flow_dir}/6_1_global.odb")
block = design.getBlock()
masters = {master.getName(): master for lib in tech.getDB().getLibs() for master in lib.getMasters()}
scan_enable = block.findBTerm("scan_en").getNet()


def swap():
    swapped = 0
    for inst in list(block.getInsts()):
        match = FLOP.match(inst.getMaster().getName())
        if not match:
            continue
        twin = masters[f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"]
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        name = inst.getName()
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, twin, name)
        for pin, net in nets.items():
            if net is not None:
                scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SE").connect(scan_enable)
        swapped += 1
    leftover = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQ")]
    if leftover:
        sys.exit(f"SCAN ERROR: flops without a scan twin: {leftover[:5]}")
    print(f"{swapped} flops swapped for scan flops")
    odb.write_db(block.getDataBase(), f"{flow_dir}/5_scan.odb")


def clock_of(net):
    """The clock port behind a clock net, through clock gates and buffers."""
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            return clock_of(inst.findITerm("CLK").getNet())
        if master.startswith(("BUF", "HB")):
            return clock_of(inst.findITerm("A").getNet())
    return None


def location(inst):
    x, y = inst.getLocation()
    return x / block.getDbUnitsPerMicron(), y / block.getDbUnitsPerMicron()


def pin_location(bterm):
    box = bterm.getBBox()
    return box.xCenter() / block.getDbUnitsPerMicron(), box.yCenter() / block.getDbUnitsPerMicron()


def serpentine(flops):
    """Columns along the strip, alternately up and down."""
    columns = {}
    for flop in flops:
        x, y = location(flop)
        columns.setdefault(int(x // COLUMN_UM), []).append(flop)
    order = []
    for index, column in enumerate(sorted(columns)):
        column_flops = sorted(columns[column], key=lambda flop: location(flop)[1])
        order += column_flops if index % 2 == 0 else column_flops[::-1]
    return order


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def next_stage(flop):
    """The scan flop whose D the flop drives, directly or through one inverter or buffer."""
    nets = [flop.findITerm("QN").getNet()]
    for iterm in nets[0].getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("INV", "BUF")):
            nets.append(iterm.getInst().findITerm("Y").getNet())
    for net in nets:
        for iterm in net.getITerms():
            if SCAN_FLOP.match(iterm.getInst().getMaster().getName()) and iterm.getMTerm().getName() == "D":
                return iterm.getInst()
    return None


def remove_unloaded(inst):
    """Removes a cell whose outputs drive nothing, and the cells that only fed it."""
    if any(iterm.getNet() is not None for iterm in inst.getITerms() if iterm.isOutputSignal()):
        return
    inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    odb.dbInst_destroy(inst)
    for net in inputs:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if loads or net.getBTerms():
            continue
        drivers = [iterm.getInst() for iterm in net.getITerms()]
        odb.dbNet_destroy(net)
        for driver in drivers:
            remove_unloaded(driver)


def stitch():
    domains = {}
    for inst in block.getInsts():
        if SCAN_FLOP.match(inst.getMaster().getName()):
            clock = clock_of(inst.findITerm("CLK").getNet())
            if clock not in CHAINS:
                sys.exit(f"SCAN ERROR: {inst.getName()} is clocked by {clock}, which has no chain")
            domains.setdefault(clock, []).append(inst)

    chains = {}
    for clock, numbers in CHAINS.items():
        flops = sorted(domains.get(clock, []), key=lambda flop: location(flop)[0])
        for part, number in enumerate(numbers):
            share = flops[part * len(flops) // len(numbers):(part + 1) * len(flops) // len(numbers)]
            chains[number] = (clock, serpentine(share))

    for number, (clock, order) in chains.items():
        if not order:
            sys.exit(f"SCAN ERROR: chain {number} of {clock} is empty")

        # Start at the end nearer the chain's input port
        scan_in = block.findBTerm(f"scan_in[{number}]")
        scan_out = block.findBTerm(f"scan_out[{number}]")
        forward = distance(pin_location(scan_in), location(order[0])) + distance(location(order[-1]), pin_location(scan_out))
        backward = distance(pin_location(scan_in), location(order[-1])) + distance(location(order[0]), pin_location(scan_out))
        if backward < forward:
            order.reverse()

        # A synchronizer's second stage follows its first, so that no chain
        # ends on a first stage and the first stage feeds only flops.
        for flop in list(order):
            if FIRST_STAGE.search(flop.getName()):
                second = next_stage(flop)
                names = [each.getName() for each in order]
                if second is None or second.getName() not in names:
                    sys.exit(f"SCAN ERROR: no second stage in the chain after {flop.getName()}")
                del order[names.index(second.getName())]
                names = [each.getName() for each in order]
                order.insert(names.index(flop.getName()) + 1, second)

        # Stitch: scan_in, QN to SI along the chain, and a buffer to scan_out
        order[0].findITerm("SI").connect(scan_in.getNet())
        for previous, flop in zip(order, order[1:]):
            flop.findITerm("SI").connect(previous.findITerm("QN").getNet())

        output_net = scan_out.getNet()
        for iterm in list(output_net.getITerms()):
            driver = iterm.getInst()
            iterm.disconnect()
            remove_unloaded(driver)
        buffer = odb.dbInst_create(block, masters[OUTPUT_BUFFER], f"scan_out_driver_{number}")
        buffer.findITerm("A").connect(order[-1].findITerm("QN").getNet())
        buffer.findITerm("Y").connect(output_net)
        for pin in ("VDD", "VSS"):
            buffer.findITerm(pin).connect(block.findNet(pin))
        x, y = location(order[-1])
        buffer.setLocation(int(x * block.getDbUnitsPerMicron()), int(y * block.getDbUnitsPerMicron()))
        buffer.setPlacementStatus("PLACED")
        print(f"chain {number}: {clock}, {len(order)} flops, {order[0].getName()} to {order[-1].getName()}")

    open_inputs = [inst.getName() for inst in block.getInsts()
                   if SCAN_FLOP.match(inst.getMaster().getName()) and inst.findITerm("SI").getNet() is None]
    if open_inputs:
        sys.exit(f"SCAN ERROR: scan inputs left open: {open_inputs[:5]}")
    odb.write_db(block.getDataBase(), f"{flow_dir}/6_2_stitch.odb")


swap() if step == "swap" else stitch()
