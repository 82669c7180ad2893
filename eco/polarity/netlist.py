# Functional ECO: the patched netlist's changed cones copied into the 1.0 database
#
# Both synthesized netlists are simulated on the same random values at every
# register, port and macro output. A register, clock gate enable or macro
# input whose next value differs, or that the 1.0 netlist lacks, is changed.
# A changed register of 1.0 keeps its old cone and gets an XOR2 in front of
# its D, whose other input is the difference between its new and old next
# state, mapped by ABC from its truth table. A new flop's cone is copied from
# the patched netlist back to the first nets that already exist in the 1.0
# netlist with the same function. Gates that then feed nothing are removed.
# New flops are scan flops on the leaf net of a neighbour in the same clock
# domain, and go into the clk_dsp chain that passes nearest.
import hashlib
import os
import random
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

base_odb, base_netlist, eco_netlist, lib_dir, out_odb, record_dir = sys.argv[1:7]
XOR_CELL = "XOR2x1_ASAP7_75t_R"
AND_CELL = "AND2x2_ASAP7_75t_R"
NOR_CELL = "NOR2x2_ASAP7_75t_R"

# New gates one drive strength up from synthesis, since their loads sit
# further apart than synthesis assumed (INVx1 and NOR2x1 broke the 320 ps
# slew limit at SS on the first ECO database)
STRONGER = {"INVx1": "INVx2", "NAND2x1": "NAND2x2", "NOR2x1": "NOR2x2"}


def stronger(master_name):
    kind, vt = master_name.split("_ASAP7_75t_")
    return f"{STRONGER.get(kind, kind)}_ASAP7_75t_{vt}"
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4*"]

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fake)")
SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$")
CLOCK_PINS = ("CLK", "clk", "wclk", "rclk")
EXHAUSTIVE_LEAVES = 16
DIFFERENCE_LEAVES = 20
WIDE_LEAVES = 64
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# Netlists
def bits(expression):
    """The nets of a port connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def parse_netlist(path):
    text = open(path).read()
    ports = {"input": [], "output": []}
    for direction, width, name in re.findall(r"^  (input|output) (?:\[(\d+):0\] )?(\S+);$", text, re.M):
        if width:
            ports[direction] += [f"{name}[{index}]" for index in range(int(width) + 1)]
        else:
            ports[direction].append(name)
    cells = {}
    for master, name, body in re.findall(r"^  (\S+) (\\\S+ |\S+) \(\n(.*?)\n  \);$", text, re.M | re.S):
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", body):
            nets = bits(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        cells[name.strip().lstrip("\\")] = (master, pins)
    return ports, cells


def plain(net):
    return net.strip().lstrip("\\")


# Cell functions from Liberty
def read_functions():
    functions = {}
    outputs = {}
    for file in sorted(os.listdir(lib_dir)):
        if not file.endswith("_SS.lib"):
            continue
        cell = None
        pin = None
        for line in open(os.path.join(lib_dir, file)):
            match = re.match(r"^  cell \((\S+)\) \{", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"^    pin \((\S+)\) \{", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'^      function : "(.*)";', line)
            if match and cell and pin:
                outputs.setdefault(cell, []).append(pin)
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r'v["\1"]', expression)
                expression = re.sub(r"\b1\b", "MASK", expression)
                functions[(cell, pin)] = eval(f"lambda v, MASK: ({expression}) & MASK")
    return functions, outputs


functions, cell_outputs = read_functions()


def leaf_value(key, salt):
    """Random values, a third of them biased towards 0 or 1 so that wide decodes switch."""
    rng = random.Random(int(hashlib.sha256(f"{salt}:{key}".encode()).hexdigest(), 16))
    quarter = PATTERNS // 8
    value = rng.getrandbits(PATTERNS // 2)
    for shift, kind in ((4, "and2"), (5, "or2"), (6, "and4"), (7, "or4")):
        words = [rng.getrandbits(quarter) for _ in range(4 if kind.endswith("4") else 2)]
        part = words[0]
        for word in words[1:]:
            part = part & word if kind.startswith("and") else part | word
        value |= part << (shift * quarter)
    return value


class Netlist:
    def __init__(self, path):
        self.ports, self.cells = parse_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            outputs = cell_outputs.get(master, [])
            for pin, net in pins.items():
                if net.startswith(("1'", "0'")):
                    continue
                if pin in outputs or pin in ("QN", "GCLK") or (master.startswith("fake") and "out" in pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.ports["input"]:
            self.driver[port] = (None, port)

    def leaf_key(self, net):
        """The register, port or macro pin that a leaf net comes from, or None for a gate."""
        name, pin = self.driver.get(net, (None, None))
        if name is None:
            return f"port {pin}" if pin else f"open {net}"
        master = self.cells[name][0]
        if SEQUENTIAL.match(master):
            return f"{name}/{pin}"
        return None

    def endpoints(self):
        """Register inputs, clock gate enables, macro inputs and output ports, by key."""
        points = {}
        for name, (master, pins) in self.cells.items():
            if not SEQUENTIAL.match(master):
                continue
            for pin, net in pins.items():
                if (name, pin) in [self.driver.get(net)] or pin in CLOCK_PINS or pin in ("SE", "SI", "GCLK"):
                    continue
                points[f"{name}/{pin}"] = net
        for port in self.ports["output"]:
            points[f"port {port}"] = port
        return points

    def simulate(self, salt):
        values = {}
        for net in list(self.driver) + [net for net in self.loads if net not in self.driver]:
            self.value(net, values, salt)
        return values

    def value(self, net, values, salt, leaves=None, mask=MASK):
        """The net's value, computed without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("1'"):
                values[current] = mask if current.endswith("1") else 0
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                values[current] = leaves[key] if leaves is not None else leaf_value(key, salt)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = [each for each in pins if each not in cell_outputs.get(master, [])]
            missing = [pins[each] for each in inputs if pins[each] not in values]
            if missing:
                stack += missing
                continue
            values[current] = functions[(master, pin)]({each: values[pins[each]] for each in inputs}, mask)
            stack.pop()
        return values[net]

    def support(self, net, limit):
        """The leaf keys of a net's cone, or None past the limit."""
        seen = set()
        keys = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("1'"):
                continue
            seen.add(current)
            key = self.leaf_key(current)
            if key is not None:
                keys.add(key)
                if len(keys) > limit:
                    return None
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            stack += [pins[each] for each in pins if each not in cell_outputs.get(master, [])]
        return keys

    def gate_of(self, net):
        name, pin = self.driver.get(net, (None, None))
        return name


old = Netlist(base_netlist)
new = Netlist(eco_netlist)
print(f"netlists: 1.0 {len(old.cells)} cells, patched {len(new.cells)} cells")


# Changed endpoints
old_values = old.simulate("first")
new_values = new.simulate("first")
old_points = old.endpoints()
new_points = new.endpoints()
removed = sorted(set(old_points) - set(new_points))
if removed:
    sys.exit(f"ECO ERROR: endpoints that the patched netlist lacks: {removed[:5]}")
changed = sorted(key for key, net in new_points.items()
                 if key not in old_points or new_values[net] != old_values[old_points[key]])
print(f"changed endpoints: {len(changed)}")
for key in changed:
    print(f"  {key}")

# Nets of the 1.0 netlist by value, to find cut points
by_value = {}
for net, value in old_values.items():
    by_value.setdefault(value, []).append(net)
second_old = {}
second_new = {}


def truth_tables(keys):
    """Each leaf's column of a truth table over the given leaves, the first leaf fastest."""
    count = 1 << len(keys)
    leaves = {}
    for index, key in enumerate(keys):
        period = 1 << index
        table = 0
        for start in range(period, count, 2 * period):
            table |= ((1 << period) - 1) << start
        leaves[key] = table
    return leaves, (1 << count) - 1


def equal_function(new_net, old_net):
    """Whether two nets compute the same function of the same leaves."""
    new_support = new.support(new_net, WIDE_LEAVES)
    old_support = old.support(old_net, WIDE_LEAVES)
    if new_support is None or new_support != old_support:
        return False
    if len(new_support) <= EXHAUSTIVE_LEAVES:
        leaves, mask = truth_tables(sorted(new_support))
        return new.value(new_net, {}, None, leaves, mask) == old.value(old_net, {}, None, leaves, mask)
    if not second_old:
        second_old.update(old.simulate("second"))
        second_new.update(new.simulate("second"))
    return second_new[new_net] == second_old[old_net]


# Database
tech = Tech()
design = Design(tech)
design.readDb(base_odb)
block = design.getBlock()
masters = {master.getName(): master for lib in tech.getDB().getLibs() for master in lib.getMasters()}
microns = block.getDbUnitsPerMicron()


def odb_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def port_net(name):
    """The net that an input port's buffer drives, or the port's own net where it has none."""
    net = block.findBTerm(name).getNet()
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
            return iterm.getInst().findITerm("Y").getNet()
    return net


def base_net(netlist, net):
    """The database net that carries a net of a synthesized netlist, or None."""
    name, pin = netlist.driver.get(net, (None, None))
    if name is None:
        return port_net(pin) if pin and block.findBTerm(pin) else None
    inst = block.findInst(odb_name(name))
    if inst is None:
        return None
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


# New cones, copied back to the first net with an equal one in 1.0
created_cells = []
created_nets = []
touched_nets = set()
net_map = {}
cut_points = {"exhaustive": 0, "simulated": 0}
new_flops = [key.split("/")[0] for key in changed if key not in old_points]
new_flop_names = sorted(set(name for name in new_flops if new.cells[name][0].startswith("DFF")))


def create_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        sys.exit(f"ECO ERROR: net {name} exists")
    created_nets.append(net)
    return net


def copy_net(net):
    """The database net for a net of the patched netlist, copying its driver if needed."""
    if net in net_map:
        return net_map[net]
    if net.startswith("1'"):
        sys.exit(f"ECO ERROR: constant {net} in a changed cone")
    key = new.leaf_key(net)
    if key is not None:
        name = key.split("/")[0]
        if name in new_flop_names:
            net_map[net] = create_net(f"eco_net_{plain(net)}")
            return net_map[net]
        if key.startswith("port"):
            net_map[net] = port_net(key[5:])
        else:
            inst = block.findInst(odb_name(name))
            if inst is None:
                sys.exit(f"ECO ERROR: leaf {key} is not in the database")
            net_map[net] = inst.findITerm(key.split("/")[1]).getNet()
        return net_map[net]
    for candidate in by_value.get(new_values[net], []):
        found = base_net(old, candidate)
        if found is not None and equal_function(net, candidate):
            support = new.support(net, WIDE_LEAVES)
            cut_points["exhaustive" if len(support) <= EXHAUSTIVE_LEAVES else "simulated"] += 1
            net_map[net] = found
            return found
    name, pin = new.driver[net]
    master_name, pins = new.cells[name]

    # Buffers are the repair's business, so a copied cone leaves them out.
    if master_name.startswith("BUF"):
        net_map[net] = copy_net(pins["A"])
        return net_map[net]
    inst = odb.dbInst_create(block, masters[stronger(master_name)], f"eco_cell_{name}")
    created_cells.append(inst)
    output = create_net(f"eco_net_{plain(net)}")
    net_map[net] = output
    inst.findITerm(pin).connect(output)
    for input_pin, input_net in pins.items():
        if input_pin == pin:
            continue
        inst.findITerm(input_pin).connect(copy_net(input_net))
        touched_nets.add(inst.findITerm(input_pin).getNet())
    return output


# New flops first, as scan twins of the patched netlist's flops
for name in new_flop_names:
    master_name = new.cells[name][0]
    match = SCAN_TWIN.match(master_name)
    if not match:
        sys.exit(f"ECO ERROR: {name} is a {master_name}, which has no scan twin")
    flop = odb.dbInst_create(block, masters[f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"], odb_name(name))
    created_cells.append(flop)
    flop.findITerm("QN").connect(copy_net(new.cells[name][1]["QN"]))

# Difference terms: for each changed register of 1.0, new next state XOR
# old, over the leaves that it depends on
def difference(key):
    old_net = old_points[key]
    new_net = new_points[key]
    old_support = old.support(old_net, WIDE_LEAVES)
    new_support = new.support(new_net, WIDE_LEAVES)
    if old_support is None or new_support is None:
        return None
    keys = sorted(old_support | new_support)

    def term(leaves, mask):
        return new.value(new_net, {}, None, leaves, mask) ^ old.value(old_net, {}, None, leaves, mask)

    # Leaves that the difference depends on: exactly from the truth table
    # where the cone is narrow, else those whose flip changes it in simulation
    essential = []
    if len(keys) <= DIFFERENCE_LEAVES:
        leaves, mask = truth_tables(keys)
        table = term(leaves, mask)
        for index, leaf in enumerate(keys):
            period = 1 << index
            low = sum(((1 << period) - 1) << start for start in range(0, 1 << len(keys), 2 * period))
            if ((table >> period) ^ table) & low:
                essential.append(leaf)
    else:
        leaves = {leaf: leaf_value(leaf, "difference") for leaf in keys}
        table = term(leaves, MASK)
        for leaf in keys:
            if term(dict(leaves, **{leaf: leaves[leaf] ^ MASK}), MASK) != table:
                essential.append(leaf)
    if len(essential) > EXHAUSTIVE_LEAVES:
        return None

    # The table over those leaves, the same with the others at every setting
    # tried: all 0, all 1 and random
    leaves, mask = truth_tables(essential)
    tables = set()
    for background in range(8):
        rng = random.Random(background)
        others = {leaf: (mask if rng.random() < 0.5 else 0) if background > 1 else mask * background
                  for leaf in keys if leaf not in leaves}
        tables.add(term(dict(leaves, **others), mask))
    if len(tables) != 1:
        return None
    if len(keys) > DIFFERENCE_LEAVES:
        print(f"{key}: {len(keys)} leaves, difference over {len(essential)} found by simulation")
    return tuple(essential), tables.pop()


def leaf_net(key):
    """The database net of a leaf key, new flops included."""
    if key.startswith("port "):
        return port_net(key[5:])
    name, pin = key.rsplit("/", 1)
    if name in new_flop_names:
        return net_map[new.cells[name][1]["QN"]]
    return block.findInst(odb_name(name)).findITerm(pin).getNet()


def map_differences(terms, folder):
    """Gates for each difference term, mapped by ABC as synthesis maps, as a parsed netlist."""
    leaf_keys = sorted({leaf for leaves, table in terms for leaf in leaves})
    port_of = {leaf: f"leaf_{index}" for index, leaf in enumerate(leaf_keys)}
    lines = [".model difference", ".inputs " + " ".join(port_of[leaf] for leaf in leaf_keys),
             ".outputs " + " ".join(f"term_{index}" for index in range(len(terms)))]
    for index, (leaves, table) in enumerate(terms):
        lines.append(".names " + " ".join(port_of[leaf] for leaf in leaves) + f" term_{index}")
        for row in range(1 << len(leaves)):
            if table >> row & 1:
                lines.append("".join(str(row >> column & 1) for column in range(len(leaves))) + " 1")
    lines.append(".end")
    blif = os.path.join(folder, "difference.blif")
    mapped = os.path.join(folder, "difference.v")
    open(blif, "w").write("\n".join(lines) + "\n")
    libraries = " ".join(f"-liberty {lib_dir}/asap7sc7p5t_{group}_{vt}_SS.lib"
                         for vt in ("LVT", "RVT", "SLVT") for group in ("AO", "INVBUF", "OA", "SIMPLE"))
    dont_use = " ".join(f"-dont_use {pattern}" for pattern in DONT_USE)
    script = f"read_blif {blif}; techmap; opt; abc {libraries} {dont_use}; opt_clean -purge; " \
             f"write_verilog -noattr -noexpr -nohex -nodec {mapped}"
    subprocess.run(["yosys", "-q", "-p", script], check=True, env=dict(os.environ, TMPDIR="/tmp"))
    text = open(mapped).read()
    aliases = dict((plain(left), plain(right)) for left, right in re.findall(r"^  assign (\S+) = (\S+);$", text, re.M))
    ports, cells = parse_netlist(mapped)
    return port_of, aliases, cells


os.makedirs(record_dir, exist_ok=True)
terms = {}
term_of = {}
fallback = []
for key in changed:
    if key not in old_points:
        continue
    if key.startswith("port") or new.cells[key.split("/")[0]][0].startswith("fake"):
        sys.exit(f"ECO ERROR: {key} changed, which this script does not handle")
    term = difference(key)
    if term is None:
        fallback.append(key)
        continue
    term_of[key] = terms.setdefault(term, len(terms))

# A difference term that is the AND or the NOR of two nets takes one gate.
# The nets tried are the register outputs that it depends on and the nets
# of the old cones, such as a register's clear condition.
def cone_nets(netlist, net):
    nets = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nets or current.startswith("1'"):
            continue
        nets.append(current)
        if netlist.leaf_key(current) is None:
            master, pins = netlist.cells[netlist.driver[current][0]]
            stack += [pins[each] for each in pins if each not in cell_outputs.get(master, [])]
    return nets


old_cone_nets = sorted({net for key in term_of for net in cone_nets(old, old_points[key])})


def one_gate(term):
    leaves, table = term
    columns, mask = truth_tables(list(leaves))
    candidates = {}
    for key in leaves:
        candidates.setdefault(columns[key], ("leaf", key))
    for net in old_cone_nets:
        support = old.support(net, len(leaves))
        if support is None or not support <= set(leaves) or base_net(old, net) is None:
            continue
        candidates.setdefault(old.value(net, {}, None, columns, mask), ("net", net))
    items = sorted(candidates.items(), key=lambda item: item[1])
    for index, (first, first_net) in enumerate(items):
        for second, second_net in items[index + 1:]:
            if first & second == table:
                return AND_CELL, first_net, second_net
            if (mask ^ first) & (mask ^ second) == table:
                return NOR_CELL, first_net, second_net
    return None


def candidate_net(candidate):
    kind, name = candidate
    return leaf_net(name) if kind == "leaf" else base_net(old, name)


term_nets = {}
for term, index in sorted(terms.items(), key=lambda item: item[1]):
    match = one_gate(term)
    if match is None:
        continue
    master_name, first, second = match
    gate = odb.dbInst_create(block, masters[master_name], f"eco_difference_cell_{index}")
    created_cells.append(gate)
    term_nets[index] = create_net(f"eco_difference_net_{index}")
    gate.findITerm("A").connect(candidate_net(first))
    gate.findITerm("B").connect(candidate_net(second))
    gate.findITerm("Y").connect(term_nets[index])
    touched_nets.update([candidate_net(first), candidate_net(second)])
    print(f"difference term {index}: {master_name} of {first[1]} and {second[1]}")
unmatched = [term for term in sorted(terms, key=terms.get) if terms[term] not in term_nets]

port_of, aliases, mapped_cells = map_differences(unmatched, record_dir) if unmatched else ({}, {}, {})
leaf_of_port = {port: leaf for leaf, port in port_of.items()}
mapped_nets = {}


def mapped_net(net):
    net = aliases.get(net, net)
    if net in leaf_of_port:
        return leaf_net(leaf_of_port[net])
    if net not in mapped_nets:
        mapped_nets[net] = create_net(f"eco_difference_net_{net}")
    return mapped_nets[net]


for name, (master_name, pins) in sorted(mapped_cells.items()):
    inst = odb.dbInst_create(block, masters[stronger(master_name)], f"eco_difference_cell_{name.strip('_')}")
    created_cells.append(inst)
    for pin, net in pins.items():
        inst.findITerm(pin).connect(mapped_net(net))
        touched_nets.add(inst.findITerm(pin).getNet())
for position, term in enumerate(unmatched):
    term_nets[terms[term]] = mapped_net(f"term_{position}")
print(f"difference terms: {len(terms)} for {len(term_of)} registers, "
      f"{len(terms) - len(unmatched)} of one gate, {len(mapped_cells)} gates mapped by ABC for the rest")

# An XOR2 in front of each changed register's D
old_nets = []
for count, (key, index) in enumerate(sorted(term_of.items())):
    name, pin = key.rsplit("/", 1)
    iterm = block.findInst(odb_name(name)).findITerm(pin)
    old_net = iterm.getNet()
    gate = odb.dbInst_create(block, masters[XOR_CELL], f"eco_xor_{count}")
    created_cells.append(gate)
    output = create_net(f"eco_xor_net_{count}")
    iterm.disconnect()
    gate.findITerm("A").connect(old_net)
    gate.findITerm("B").connect(term_nets[index])
    gate.findITerm("Y").connect(output)
    iterm.connect(output)
    touched_nets.update([old_net, output, term_nets[index]])

# New flops and any register whose difference was too wide take the
# patched netlist's cone
for key in [key for key in changed if key not in old_points] + fallback:
    name, pin = key.rsplit("/", 1)
    iterm = block.findInst(odb_name(name)).findITerm(pin)
    if iterm.getNet() is not None:
        old_nets.append(iterm.getNet())
        touched_nets.add(iterm.getNet())
        iterm.disconnect()
    target = copy_net(new.cells[name][1][pin])
    iterm.connect(target)
    touched_nets.add(target)
if fallback:
    print(f"registers with their whole cone copied: {len(fallback)}")
print(f"cut points: {cut_points['exhaustive']} proved over every input, {cut_points['simulated']} by simulation")


# Dead gates
removed_cells = []


def remove_unloaded(net):
    if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        return
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    for inst in drivers:
        if SEQUENTIAL.match(inst.getMaster().getName()) or inst.isDoNotTouch():
            continue
        if any(iterm.getNet() is not None and iterm.getNet().getId() != net.getId()
               for iterm in inst.getITerms() if iterm.isOutputSignal()):
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL"]
        removed_cells.append(inst.getName())
        odb.dbInst_destroy(inst)
        for input_net in inputs:
            touched_nets.add(input_net)
            remove_unloaded(input_net)
    if not net.getITerms() and not net.getBTerms():
        touched_nets.discard(net)
        odb.dbNet_destroy(net)


for net in old_nets:
    remove_unloaded(net)
print(f"dead gates removed: {len(removed_cells)}")


# Places: each new cell at the mean of the cells that it connects to,
# repeated so that chains of new cells settle between their ends
def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# A new flop goes beside the flops of its unit and clock whose next state
# reads the most of the same leaves (a held copy beside the other held
# fields, a register bit beside its neighbours).
def beside(name):
    clock = new.cells[name][1]["CLK"]
    unit = name.split(".")[0]
    leaves = (new.support(new.cells[name][1]["D"], WIDE_LEAVES) or set()) - {f"{name}/QN"}
    scores = []
    for cell, pin in new.loads[clock]:
        if pin != "CLK" or cell in new_flop_names or cell.split(".")[0] != unit:
            continue
        others = (new.support(new.cells[cell][1]["D"], WIDE_LEAVES) or set()) - {f"{cell}/QN"}
        shared = len(leaves & others) / max(1, len(leaves | others))
        scores.append((shared, cell))
    best = sorted(scores, reverse=True)[:4]
    points = [location(block.findInst(odb_name(cell))) for shared, cell in best]
    print(f"{name}: placed beside " + ", ".join(cell for shared, cell in best))
    return sum(x for x, y in points) // len(points), sum(y for x, y in points) // len(points)


created_names = {inst.getName() for inst in created_cells}
spots = {odb_name(name): beside(name) for name in new_flop_names}
for rounds in range(20):
    for inst in created_cells:
        if inst.getName() in [odb_name(name) for name in new_flop_names]:
            continue
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or len(net.getITerms()) > 24:
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour.getName() == inst.getName():
                    continue
                if neighbour.getName() in created_names:
                    if neighbour.getName() in spots:
                        points.append(spots[neighbour.getName()])
                else:
                    points.append(location(neighbour))
        if points:
            spots[inst.getName()] = (sum(x for x, y in points) // len(points), sum(y for x, y in points) // len(points))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Clock: the leaf net of the nearest flop that shares the new flop's clock
# net in the patched netlist
for name in new_flop_names:
    flop = block.findInst(odb_name(name))
    clock = new.cells[name][1]["CLK"]
    neighbours = [block.findInst(odb_name(cell)) for cell, pin in new.loads[clock]
                  if pin == "CLK" and cell not in new_flop_names]
    neighbours = [inst for inst in neighbours if inst is not None]
    nearest = min(neighbours, key=lambda inst: distance(location(inst), spots[flop.getName()]))
    flop.findITerm("CLK").connect(nearest.findITerm("CLK").getNet())
    touched_nets.add(nearest.findITerm("CLK").getNet())
    print(f"{name}: clock {nearest.findITerm('CLK').getNet().getName()}, as {nearest.getName()}")


# Scan: after the clk_dsp chain flop that adds the least wire
def dsp_clocked(inst):
    name = inst.getName().replace("\\", "")
    if name not in old.cells:
        return False
    clock = old.cells[name][1].get("CLK")
    gate = old.gate_of(clock)
    if gate is not None and old.cells[gate][0].startswith("ICG"):
        clock = old.cells[gate][1]["CLK"]
    return clock == "clk_dsp"


def successor(flop):
    """The scan input that a chain flop drives: the next flop's SI or the chain's output buffer."""
    for iterm in flop.findITerm("QN").getNet().getITerms():
        if iterm.getMTerm().getName() == "SI" or iterm.getInst().getName().startswith("scan_out_driver_"):
            return iterm
    return None


chain_flops = [inst for inst in block.getInsts()
               if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in created_names and dsp_clocked(inst)]
for name in new_flop_names:
    flop = block.findInst(odb_name(name))
    spot = spots[flop.getName()]
    best = None

    # Neighbours in the chain on the new flop's own leaf net, where there are
    # any, so that the shift path between them has no skew to hold against
    clock_net = flop.findITerm("CLK").getNet().getName()
    same_leaf = [inst for inst in chain_flops if inst.findITerm("CLK").getNet().getName() == clock_net]
    for previous in same_leaf or chain_flops:
        following = successor(previous)
        if following is None:
            continue
        cost = distance(location(previous), spot) + distance(spot, location(following.getInst())) \
            - distance(location(previous), location(following.getInst()))
        if best is None or cost < best[0]:
            best = (cost, previous, following)
    cost, previous, following = best
    scan_net = previous.findITerm("QN").getNet()
    flop.findITerm("SI").connect(scan_net)
    flop.findITerm("SE").connect(previous.findITerm("SE").getNet())
    following.disconnect()
    following.connect(flop.findITerm("QN").getNet())
    touched_nets.update([scan_net, flop.findITerm("QN").getNet(), previous.findITerm("SE").getNet()])
    chain_flops.append(flop)
    print(f"{name}: scan after {previous.getName()}, before {following.getInst().getName()}")


# Supplies and places
for inst in created_cells:
    for pin in ("VDD", "VSS"):
        inst.findITerm(pin).connect(block.findNet(pin))
    x, y = spots[inst.getName()]
    inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y - inst.getMaster().getHeight() / 2))
    inst.setPlacementStatus("PLACED")


# Records for the later stages and the documents
with open(os.path.join(record_dir, "eco_cells.txt"), "w") as file:
    for inst in created_cells:
        file.write(f"{inst.getName()} {inst.getMaster().getName()}\n")
with open(os.path.join(record_dir, "removed_cells.txt"), "w") as file:
    file.write("".join(f"{name}\n" for name in removed_cells))
with open(os.path.join(record_dir, "eco_nets.txt"), "w") as file:
    names = {net.getName() for net in touched_nets if net is not None} | {net.getName() for net in created_nets}
    file.write("".join(f"{name}\n" for name in sorted(names) if block.findNet(name) is not None))
kinds = {}
for inst in created_cells:
    kind = re.sub(r"_ASAP7_75t_\w+$", "", inst.getMaster().getName())
    kinds[kind] = kinds.get(kind, 0) + 1
print("cells added: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
print(f"cells added {len(created_cells)}, removed {len(removed_cells)}")
odb.write_db(block.getDataBase(), out_odb)
