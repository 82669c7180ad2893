# Metal-only ECO: the plan's functions wired onto the nearest free spare cells
#
# No cell is added, removed, moved or resized. A used spare's inputs leave
# its group's tie net; the unused ones keep theirs.
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

in_odb, plan_file, out_odb, record_dir = sys.argv[1:5]

X1_KINDS = ("nand", "nor", "xor", "aoi", "oai", "flop")
# Longest wire, in um of Manhattan distance from driver to sink, that an x1
# spare output drives before a BUFx2 or INVx2 spare repeats it
REPEATER_DISTANCE = 60.0
# Groups that may be emptied of any one kind
EMPTIED_GROUPS = 2

tech = Tech()
design = Design(tech)
design.readDb(in_odb)
block = design.getBlock()
microns = block.getDbUnitsPerMicron()
plan = json.load(open(plan_file))


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / microns, (box.yMin() + box.yMax()) / 2 / microns


def pin_location(iterm):
    found, x, y = iterm.getAvgXY()
    if found:
        return x / microns, y / microns
    return location(iterm.getInst())


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)


def net_by_name(name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(re.sub(r"([\[\]])", r"\\\1", name))
    if net is None:
        sys.exit(f"ECO ERROR: net {name} is not in the database")
    return net


def inst_by_name(name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(re.sub(r"([\[\]])", r"\\\1", name))
    if inst is None:
        sys.exit(f"ECO ERROR: instance {name} is not in the database")
    return inst


def driver_location(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return pin_location(iterm)
    for bterm in net.getBTerms():
        found, x, y = bterm.getFirstPinLocation()
        if found:
            return x / microns, y / microns
    sys.exit(f"ECO ERROR: net {net.getName()} has no driver")


# Spare groups and their free cells
SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")
groups = {}
free = {}
for inst in block.getInsts():
    match = SPARE.match(inst.getName())
    if not match:
        continue
    group = f"spare_{match.group(1)}_{match.group(2)}"
    kind = match.group(3)
    if kind == "tie":
        continue
    tie = block.findNet(f"{group}_low")
    groups.setdefault(group, {}).setdefault(kind, []).append(inst)
    inputs_tied = all(iterm.getNet() is not None and iterm.getNet().getName() == tie.getName()
                      for iterm in inst.getITerms() if iterm.isInputSignal())
    outputs_open = all(iterm.getNet() is None for iterm in inst.getITerms() if iterm.isOutputSignal())
    if inputs_tied and outputs_open:
        free.setdefault(kind, []).append(inst)
# dont_touch is lifted for the edits and set again on every spare, used
# or not, so that no later step resizes one
held = [inst for kinds in groups.values() for cells in kinds.values() for inst in cells]
held += [inst for inst in block.getInsts() if re.match(r"^spare_\d+_\d+_tie$", inst.getName())]
for inst in held:
    inst.setDoNotTouch(False)
print(f"spare groups: {len(groups)}, free cells: " + ", ".join(f"{len(cells)} {kind}" for kind, cells in sorted(free.items())))
emptied = {}


def take_spare(kind, point, purpose):
    """The nearest free spare of a kind, keeping the groups emptied of it within bounds."""
    for inst in sorted(free.get(kind, []), key=lambda inst: (distance(location(inst), point), inst.getName())):
        group = inst.getName().rsplit("_", 1)[0]
        left = [other for other in free[kind] if other.getName().rsplit("_", 1)[0] == group]
        if len(left) == 1 and kind in emptied and len(emptied[kind]) >= EMPTIED_GROUPS:
            continue
        free[kind].remove(inst)
        if len(left) == 1:
            emptied.setdefault(kind, []).append(group)
        used.append((inst, kind, purpose, point))
        return inst
    sys.exit(f"ECO ERROR: no free {kind} spare for {purpose}")


used = []
touched = set()
created_nets = []


def connect(iterm, net):
    old = iterm.getNet()
    if old is not None:
        touched.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        sys.exit(f"ECO ERROR: net {name} exists")
    created_nets.append(net)
    return net


# Variables: the base nets that each may take, nearest first
variables = plan["variables"]


def variable_net(number, point):
    entry = variables[number]
    if entry["kind"] == "flop":
        return flop_nets[entry["key"]]
    nets = [net_by_name(name) for name in entry["nets"]]
    best = min(nets, key=lambda net: (distance(driver_location(net), point), net.getName()))
    choices.setdefault(number, set()).add(best.getName())
    return best


choices = {}

# The flop: the spare flop nearest to the driver of its set, on the nearest
# ungated clk_dsp leaf there
flop_nets = {}
flop_insts = {}
for name in plan["flops"]:
    anchor = plan["anchors"][name]
    set_nets = [net_by_name(each) for each in variables[anchor["set"]]["nets"]]
    anchor_points = [driver_location(net) for net in set_nets]
    flop = None
    best = None
    for point in anchor_points:
        candidate = min(free["flop"], key=lambda inst: (distance(location(inst), point), inst.getName()))
        if best is None or distance(location(candidate), point) < best:
            best = distance(location(candidate), point)
            anchor_point = point
    flop = take_spare("flop", anchor_point, f"register {name}")
    flop_insts[name] = flop
    flop_nets[name] = new_net("eco_swapdone_flag_n")
    print(f"{name}: {flop.getName()}, {best:.1f} um from the driver of its set")


def clock_root(net):
    """The clock port that a leaf net comes from through buffers and inverters, or None through a gate."""
    for step in range(40):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        master = drivers[0].getInst().getMaster().getName()
        if not master.startswith(("BUF", "INV", "CKINV", "CKBUF", "HB")):
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return None


leaves = {}
for inst in block.getInsts():
    clock = inst.findITerm("CLK")
    if clock is None or clock.getNet() is None or not inst.getMaster().getName().startswith(("SDF", "DFF")):
        continue
    net = clock.getNet()
    if net.getName() not in leaves:
        leaves[net.getName()] = clock_root(net) == "clk_dsp"
for name, flop in flop_insts.items():
    point = location(flop)
    best = None
    for inst in block.getInsts():
        clock = inst.findITerm("CLK")
        if clock is None or clock.getNet() is None or inst.getName() == flop.getName():
            continue
        if not leaves.get(clock.getNet().getName()):
            continue
        gap = distance(location(inst), point)
        if best is None or gap < best[0]:
            best = (gap, clock.getNet(), inst)
    gap, leaf, neighbour = best
    connect(flop.findITerm("CLK"), leaf)
    print(f"{name}: clock {leaf.getName()}, beside {neighbour.getName()} at {gap:.1f} um")
    clock_record = (name, flop.getName(), leaf.getName(), neighbour.getName(), gap)

# Sinks of each signal: targets first, then the gates from the outputs back
gates = {gate["name"]: gate for gate in plan["gates"]}
driver_gate = {}
for gate in plan["gates"]:
    for pin, net in gate["output"].items():
        driver_gate[net] = gate["name"]
sinks = {}
for target in plan["targets"]:
    kind, name = target["target"].split(" ", 1)
    if kind == "flop":
        iterm = flop_insts[name].findITerm("D")
    else:
        inst_name, pin = name.rsplit("/", 1)
        iterm = inst_by_name(inst_name).findITerm(pin)
    signal = target["signal"]
    sinks.setdefault(signal.get("gate_net", f"v{signal.get('variable')}"), []).append(iterm)

order = []
pending = [driver_gate[net] for net in sinks if net in driver_gate]
while pending:
    name = pending.pop(0)
    if name in order:
        continue
    order.append(name)
    for pin, signal in gates[name]["inputs"].items():
        if "gate_net" in signal and signal["gate_net"] in driver_gate:
            pending.append(driver_gate[signal["gate_net"]])
if len(order) != len(gates):
    sys.exit(f"ECO ERROR: {len(gates) - len(order)} mapped gates drive nothing")

# Each gate at the nearest free spare of its kind to its sinks and sources,
# taken from the outputs back, so that a gate's sinks are placed first
placed = {}
points = {}
for name in order:
    gate = gates[name]
    output_net = list(gate["output"].values())[0]
    sink_points = [pin_location(iterm) for iterm in sinks.get(output_net, [])]
    sink_points += [points[other] for other in points
                    if any(signal.get("gate_net") == output_net for signal in gates[other]["inputs"].values())]
    if not sink_points:
        sys.exit(f"ECO ERROR: gate {name} has no placed sink")
    sink_point = centroid(sink_points)
    source_points = [driver_location(variable_net(signal["variable"], sink_point))
                     for signal in gate["inputs"].values()
                     if "variable" in signal and variables[signal["variable"]]["kind"] != "flop"]
    source_points += [location(flop_insts[variables[signal["variable"]]["key"]])
                      for signal in gate["inputs"].values()
                      if "variable" in signal and variables[signal["variable"]]["kind"] == "flop"]
    target = centroid(sink_points + source_points)
    inst = take_spare(gate["kind"], target, f"gate {name}")
    placed[name] = inst
    points[name] = location(inst)

# Wiring: gate outputs on new nets, inputs on the nearest base net of each
# variable, and the changed pins on the new logic
gate_nets = {}
for name in order:
    for pin, net_name in gates[name]["output"].items():
        gate_nets[net_name] = new_net(f"eco_swapdone_{net_name.strip('_')}")
        connect(placed[name].findITerm(pin), gate_nets[net_name])
for name, flop in flop_insts.items():
    connect(flop.findITerm("QN"), flop_nets[name])


def signal_net(signal, point):
    if "gate_net" in signal:
        return gate_nets[signal["gate_net"]]
    return variable_net(signal["variable"], point)


for name in order:
    inst = placed[name]
    for pin, signal in gates[name]["inputs"].items():
        connect(inst.findITerm(pin), signal_net(signal, location(inst)))
for target in plan["targets"]:
    kind, name = target["target"].split(" ", 1)
    if kind == "flop":
        iterm = flop_insts[name].findITerm("D")
    else:
        inst_name, pin = name.rsplit("/", 1)
        iterm = inst_by_name(inst_name).findITerm(pin)
    connect(iterm, signal_net(target["signal"], pin_location(iterm)))

# Long branches of x1 outputs get an unused BUFx2 spare as a repeater
repeaters = []
for inst, kind, purpose, point in list(used):
    if kind not in X1_KINDS:
        continue
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        start = pin_location(iterm)
        far = [load for load in net.getITerms() if load.isInputSignal()
               and distance(pin_location(load), start) > REPEATER_DISTANCE]
        if not far:
            continue
        middle = centroid([start, centroid([pin_location(load) for load in far])])
        buffer = take_spare("buf", middle, f"repeater of {net.getName()}")
        branch = new_net(f"{net.getName()}_repeated")
        connect(buffer.findITerm("A"), net)
        connect(buffer.findITerm("Y"), branch)
        for load in far:
            connect(load, branch)
        repeaters.append((net.getName(), buffer.getName(), len(far),
                          max(distance(pin_location(load), start) for load in far)))
        print(f"repeater {buffer.getName()} on {net.getName()}: {len(far)} sinks up to "
              f"{repeaters[-1][3]:.1f} um away")

for inst in held:
    inst.setDoNotTouch(True)

# Records
os.makedirs(record_dir, exist_ok=True)
with open(os.path.join(record_dir, "used_spares.txt"), "w") as file:
    file.write("spare kind master purpose distance_um group_x_um group_y_um\n")
    for inst, kind, purpose, point in used:
        x, y = location(inst)
        file.write(f"{inst.getName()} {kind} {inst.getMaster().getName()} \"{purpose}\" "
                   f"{distance((x, y), point):.1f} {x:.1f} {y:.1f}\n")
with open(os.path.join(record_dir, "cut_nets.txt"), "w") as file:
    file.write("variable about nets_taken\n")
    for number, names in sorted(choices.items()):
        file.write(f"v{number} \"{variables[number]['about']}\" {' '.join(sorted(names))}\n")
with open(os.path.join(record_dir, "clock.txt"), "w") as file:
    file.write("register spare leaf beside distance_um\n")
    file.write("%s %s %s %s %.1f\n" % clock_record)
with open(os.path.join(record_dir, "eco_nets.txt"), "w") as file:
    names = touched | {net.getName() for net in created_nets}
    file.write("".join(f"{name}\n" for name in sorted(names) if block.findNet(name) is not None))
kinds = {}
for inst, kind, purpose, point in used:
    kinds[kind] = kinds.get(kind, 0) + 1
print("spares used: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
print("groups emptied: " + (", ".join(f"{kind} {len(names)}" for kind, names in sorted(emptied.items())) or "none"))
print(f"nets touched: {len(touched | {net.getName() for net in created_nets})}, created: {len(created_nets)}")
odb.write_db(block.getDataBase(), out_odb)
