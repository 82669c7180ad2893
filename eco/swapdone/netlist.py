# Metal-only ECO: the logic that the patched netlist needs, over the 1.1 database's nets
#
# The base is the netlist written from the 1.1 final database, with the
# spare cells, their ties and the physical cells left out and scan_en held
# at 0. Both netlists are simulated on the same random values at every
# register, port and macro output; an endpoint whose next value differs, or
# that the base lacks, is changed. The new logic is expressed over cut
# points, nets of the base whose function equals a net of the patched
# netlist, and mapped by ABC onto the functions that the spare groups hold.
# Each planned function is proved by z3 against the patched netlist's next
# state before it is taken, since random values can miss a wide decode.
# The result is a plan for the spare selection stage, which wires it.
import hashlib
import json
import os
import random
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

base_odb, eco_netlist, lib_dir, record_dir = sys.argv[1:5]

# Spare kinds, as the 1.1 spare stage placed them
SPARE_KINDS = {
    "NAND2x1_ASAP7_75t_R": "nand",
    "NOR2x1_ASAP7_75t_R": "nor",
    "INVx2_ASAP7_75t_R": "inv",
    "BUFx2_ASAP7_75t_R": "buf",
    "XOR2x1_ASAP7_75t_R": "xor",
    "AOI21x1_ASAP7_75t_R": "aoi",
    "OAI21x1_ASAP7_75t_R": "oai",
}
SPARE_FLOP = "DFFHQNx1_ASAP7_75t_L"
HELD = {"port scan_en": 0, "port scan_mode": 0}

# The chains end on scan_out, which the RTL ties low
INSERTED = re.compile(r"^port scan_out\[")

TWO_INPUT = {
    "and": lambda a, b, m: a & b, "or": lambda a, b, m: a | b,
    "nand": lambda a, b, m: m ^ (a & b), "nor": lambda a, b, m: m ^ (a | b),
    "and_not": lambda a, b, m: a & (m ^ b), "or_not": lambda a, b, m: a | (m ^ b),
    "xor": lambda a, b, m: a ^ b, "xnor": lambda a, b, m: m ^ a ^ b,
}

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fake)")
CLOCK_PINS = ("CLK", "clk", "wclk", "rclk")
EXHAUSTIVE_LEAVES = 16
WIDE_LEAVES = 64
FRONTIER_LIMIT = 12
UNMATCHED_LEAVES = 8
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# Netlists, as Yosys or OpenROAD write them
def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def plain(net):
    return net.strip().lstrip("\\").strip()


def parse_netlist(text):
    ports = {"input": [], "output": []}
    for direction, width, name in re.findall(r"^[ \t]*(input|output) (?:\[(\d+):0\] )?(\S+);$", text, re.M):
        if width:
            ports[direction] += [f"{name}[{index}]" for index in range(int(width) + 1)]
        else:
            ports[direction].append(name)
    cells = {}
    for master, name, body in re.findall(r"^[ \t]+(\w+) (\\\S+ |\w\S*)\s*\((.*?)\);[ \t]*$", text, re.M | re.S):
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", body):
            nets = [plain(net) for net in bits(expression)]
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        cells[plain(name)] = (master, pins)
    return ports, cells


# Cell functions from Liberty
def read_functions():
    functions = {}
    outputs = {}
    expressions = {}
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
                expressions[(cell, pin)] = match.group(1)
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r'v["\1"]', expression)
                expression = re.sub(r"\b1\b", "MASK", expression)
                functions[(cell, pin)] = eval(f"lambda v, MASK: ({expression}) & MASK")
    return functions, outputs, expressions


functions, cell_outputs, cell_expressions = read_functions()


def leaf_value(key, salt):
    """Random values, a quarter of them biased towards 0 or 1 so that wide decodes switch."""
    if key in HELD:
        return MASK * HELD[key]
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
    def __init__(self, text):
        self.ports, self.cells = parse_netlist(text)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            outputs = cell_outputs.get(master, [])
            for pin, net in pins.items():
                if net.startswith(("1'", "0'")) or net == "":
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
                if leaves is not None and key in leaves:
                    values[current] = leaves[key]
                elif leaves is not None:
                    values[current] = mask * HELD.get(key, 0) if key in HELD else None
                    if values[current] is None:
                        raise KeyError(key)
                else:
                    values[current] = leaf_value(key, salt) & mask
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
                if key not in HELD:
                    keys.add(key)
                if len(keys) > limit:
                    return None
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            stack += [pins[each] for each in pins if each not in cell_outputs.get(master, [])]
        return keys


# Base netlist from the 1.1 database
tech = Tech()
design = Design(tech)
design.readDb(base_odb)
block = design.getBlock()
os.makedirs(record_dir, exist_ok=True)
written = os.path.join(record_dir, "database.v")
design.evalTclString(f"write_verilog {written}")
statements = re.split(r"(?<=;)\n", open(written).read())
kept = []
left_out = {"spare": 0, "physical": 0}
for statement in statements:
    match = re.match(r"^[ \t]+(\w+) (\\\S+ |\w\S*)\s*\((.*)\);\s*$", statement, re.S)
    if match and plain(match.group(2)).startswith("spare_"):
        left_out["spare"] += 1
        continue
    if match and match.group(3).strip() == "":
        left_out["physical"] += 1
        continue
    kept.append(statement)
base_text = "\n".join(kept) + "\n"
open(os.path.join(record_dir, "base.v"), "w").write(base_text)
os.remove(written)
print(f"base netlist: {left_out['spare']} spare cells and ties and {left_out['physical']} physical cells left out")

old = Netlist(base_text)
new = Netlist(open(eco_netlist).read())
print(f"netlists: base {len(old.cells)} cells, patched {len(new.cells)} cells")


def db_net(name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(re.sub(r"([\[\]])", r"\\\1", name))
    return net


def db_inst(name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(re.sub(r"([\[\]])", r"\\\1", name))
    return inst


# Changed endpoints
old_values = old.simulate("first")
new_values = new.simulate("first")
old_points = old.endpoints()
new_points = new.endpoints()
removed = sorted(set(old_points) - set(new_points))
if removed:
    sys.exit(f"ECO ERROR: endpoints that the patched netlist lacks: {removed[:5]}")
changed = sorted(key for key, net in new_points.items()
                 if (key not in old_points or new_values[net] != old_values[old_points[key]]) and not INSERTED.match(key))
print(f"changed endpoints: {len(changed)}")
for key in changed:
    print(f"  {key}")

by_value = {}
for net, value in old_values.items():
    if old.driver.get(net) is not None:
        by_value.setdefault(value, []).append(net)
second = {}


def truth_tables(keys):
    count = 1 << len(keys)
    leaves = {}
    for index, key in enumerate(keys):
        period = 1 << index
        table = 0
        for start in range(period, count, 2 * period):
            table |= ((1 << period) - 1) << start
        leaves[key] = table
    return leaves, (1 << count) - 1


def same_function(first, first_net, other, other_net, inverted=False):
    first_support = first.support(first_net, WIDE_LEAVES)
    other_support = other.support(other_net, WIDE_LEAVES)
    if first_support is None or first_support != other_support:
        return False
    if len(first_support) <= EXHAUSTIVE_LEAVES:
        leaves, mask = truth_tables(sorted(first_support))
        flip = mask if inverted else 0
        return first.value(first_net, {}, None, leaves, mask) ^ flip == other.value(other_net, {}, None, leaves, mask)
    old_second, new_second = second_values()
    table = {id(old): old_second, id(new): new_second}
    return table[id(first)][first_net] ^ (MASK if inverted else 0) == table[id(other)][other_net]


def second_values():
    if not second:
        second["old"] = old.simulate("second")
        second["new"] = new.simulate("second")
    return second["old"], second["new"]


def equal_old_nets(net, values, inverted=False):
    """Base nets in the database with the same function as a net of the patched netlist, or its complement."""
    found = []
    for candidate in by_value.get(values[net] ^ (MASK if inverted else 0), []):
        if db_net(candidate) is not None and same_function(new, net, old, candidate, inverted):
            found.append(candidate)
    return sorted(found)


# Variables of the new logic: cut points, registers and ports of the base,
# the old next state of a changed register, and the new flop
variables = []
variable_of = {}
complements = set()


def variable(kind, key, nets, about):
    if (kind, key) not in variable_of:
        variable_of[(kind, key)] = len(variables)
        variables.append({"kind": kind, "key": key, "nets": nets, "about": about})
    return variable_of[(kind, key)]


new_flops = sorted(set(key.split("/")[0] for key in changed if key not in old_points))
for name in new_flops:
    if not new.cells[name][0].startswith("DFFHQN"):
        sys.exit(f"ECO ERROR: new register {name} is a {new.cells[name][0]}, which no spare holds")


def leaf_variable(key):
    name, pin = key.rsplit("/", 1) if "/" in key else (None, None)
    if name in new_flops:
        return variable("flop", name, [], f"{pin} of the new flop {name}")
    if key.startswith("port "):
        port = key[5:]
        net = block.findBTerm(port).getNet()
        return variable("leaf", key, [net.getName()], f"input {port}")
    inst = db_inst(name)
    if inst is None:
        sys.exit(f"ECO ERROR: leaf {key} is not in the database")
    return variable("leaf", key, [inst.findITerm(pin).getNet().getName()], f"{pin} of {name}")


def frontier(net):
    """The cut points and leaves under a net of the patched netlist.

    A net with no equal in the base whose inputs are all wide stops the
    walk as an unmatched net, which is resolved below."""
    found = {}
    unmatched = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current.startswith("1'"):
            continue
        seen.add(current)
        key = new.leaf_key(current)
        if key is not None:
            if key not in HELD:
                found[current] = leaf_variable(key)
            continue
        equal = equal_old_nets(current, new_values)
        if equal:
            found[current] = variable("cut", equal[0], equal, f"patched net {current}")
            continue
        equal = equal_old_nets(current, new_values, inverted=True)
        if equal:
            found[current] = variable("cut", equal[0], equal, f"complement of patched net {current}")
            complements.add(current)
            continue
        name, pin = new.driver[current]
        master, pins = new.cells[name]
        inputs = [pins[each] for each in pins if each not in cell_outputs.get(master, [])]
        if all(new.support(each, UNMATCHED_LEAVES) is None for each in inputs):
            unmatched.append(current)
            continue
        stack += [pins[each] for each in pins if each not in cell_outputs.get(master, [])]
        if len(found) > FRONTIER_LIMIT:
            return None, None
    return found, unmatched


def resolve(unmatched, found):
    """A base net that equals an unmatched net combined with a found one.

    Returns the base nets, the found net and the operator."""
    old_second, new_second = second_values()
    support = new.support(unmatched, WIDE_LEAVES)
    for other in sorted(found):
        other_support = new.support(other, WIDE_LEAVES) or set()
        for operator, function in TWO_INPUT.items():
            for first, last in ((unmatched, other), (other, unmatched)):
                target = function(new_values[first], new_values[last], MASK)
                target_second = function(new_second[first], new_second[last], MASK)
                equal = [candidate for candidate in by_value.get(target, [])
                         if db_net(candidate) is not None and old_second[candidate] == target_second
                         and old.support(candidate, WIDE_LEAVES) == support | other_support]
                if equal:
                    return sorted(equal), other, operator, first == unmatched
    return None



# Exact proof of each planned function. The simulation above finds cut
# points and change terms on random values, which a wide decode can pass by;
# each output is therefore proved with z3 against the patched netlist's next
# state over the registers, ports and macro outputs that both netlists share,
# with scan_en and scan_mode held at 0. A plan that is not proved is refused.
def liberty_to_smt(expression, inputs):
    """A Liberty function string as an SMT-LIB Boolean term."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^&|']|\d", expression.replace(" ", ""))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def atom():
        token = take()
        if token == "!":
            return f"(not {atom()})"
        if token == "(":
            term = disjunction()
            if take() != ")":
                raise ValueError(expression)
            return postfix(term)
        if token in ("0", "1"):
            return postfix("true" if token == "1" else "false")
        if token not in inputs:
            raise ValueError(f"{expression}: {token}")
        return postfix(inputs[token])

    def postfix(term):
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def conjunction():
        terms = [atom()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(atom())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(xor {' '.join(terms)})"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    term = disjunction()
    if position[0] != len(tokens):
        raise ValueError(expression)
    return term


class Cones:
    """SMT definitions of nets of both netlists over their shared leaves."""

    def __init__(self):
        self.lines = []
        self.names = {}
        self.leaves = {}

    def leaf(self, key):
        if key in HELD:
            return "true" if HELD[key] else "false"
        if key not in self.leaves:
            self.leaves[key] = f"leaf{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[key]} Bool) ; {key}")
        return self.leaves[key]

    def net(self, netlist, tag, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.names:
                stack.pop()
                continue
            if current.startswith(("1'", "0'")):
                self.names[(tag, current)] = "true" if current.endswith("1") else "false"
                stack.pop()
                continue
            key = netlist.leaf_key(current)
            if key is not None:
                self.names[(tag, current)] = self.leaf(key)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.cells[name]
            inputs = [each for each in pins if each not in cell_outputs.get(master, [])]
            missing = [pins[each] for each in inputs if (tag, pins[each]) not in self.names]
            if missing:
                stack += missing
                continue
            term = liberty_to_smt(cell_expressions[(master, pin)],
                                  {each: self.names[(tag, pins[each])] for each in inputs})
            label = f"{tag}{len(self.names)}"
            self.lines.append(f"(define-fun {label} () Bool {term})")
            self.names[(tag, current)] = label
            stack.pop()
        return self.names[(tag, net)]


def table_term(terms, table):
    """The table over the terms (first term fastest) as nested if-then-else."""
    def build(index, rows):
        values = {table >> row & 1 for row in rows}
        if len(values) == 1:
            return "true" if values.pop() else "false"
        ones = [row for row in rows if row >> index & 1]
        zeros = [row for row in rows if not row >> index & 1]
        return f"(ite {terms[index]} {build(index + 1, ones)} {build(index + 1, zeros)})"
    return build(0, list(range(1 << len(terms))))


def variable_term(cones, number):
    entry = variables[number]
    if entry["kind"] in ("cut", "old"):
        return cones.net(old, "base", entry["nets"][0] if entry["kind"] == "cut" else old_points[entry["key"]])
    if entry["kind"] == "flop":
        return cones.leaf(f"{entry['key']}/QN")
    return cones.leaf(entry["key"])


def prove(output):
    """True where z3 proves the output's table equal to the patched next state."""
    cones = Cones()
    target = output["target"]
    if target.startswith("flop "):
        new_net = new.cells[target[5:]][1]["D"]
    else:
        new_net = new_points[target[4:]]
    new_term = cones.net(new, "patched", new_net)
    terms = [variable_term(cones, number) for number in output["variables"]]
    script = "\n".join(["(set-logic QF_UF)"] + cones.lines +
                       [f"(assert (not (= {new_term} {table_term(terms, output['table'])})))", "(check-sat)"]) + "\n"
    result = subprocess.run(["z3", "-in", "-T:120"], input=script, capture_output=True, text=True)
    answer = result.stdout.strip().splitlines()[:1]
    if answer == ["unsat"]:
        verdict = True
    elif answer == ["sat"]:
        verdict = False
    else:
        sys.exit(f"ECO ERROR: z3 gave no answer for {target}: {result.stdout.strip()} {result.stderr.strip()}")
    print(f"{target}: {'proved' if verdict else 'NOT proved'} over {len(cones.leaves)} leaves "
          f"and {len(cones.lines) - len(cones.leaves)} gates")
    return verdict


# Functions to build: each is an output with a truth table over variables
outputs = []

def cone_function(d_net, label):
    """The next state over cut points, as variables and a truth table, or None."""
    cut, unmatched = frontier(d_net)
    if cut is None:
        return None

    # Each unmatched net is read through a base net that combines it with a
    # cut point; where the combination hides it, the next state must not
    # depend on it.
    combined = {}
    for net in unmatched:
        match = resolve(net, cut)
        if match is None:
            print(f"{label}: {net} has no equal in the base")
            return None
        base_nets, other, operator, unmatched_first = match
        number = variable("cut", base_nets[0], base_nets, f"patched net {net} {operator} {other}")
        combined[net] = (number, other, operator, unmatched_first)
        print(f"{label}: unmatched net {net} read through {base_nets[0]} ({operator} with {other}, "
              f"{len(base_nets)} base nets)")
    nets = sorted(cut, key=lambda net: cut[net])
    names = nets + [f"combined {net}" for net in unmatched]
    if len(names) > FRONTIER_LIMIT:
        return None
    columns, mask = truth_tables(names)
    table = 0
    for row in range(1 << len(names)):
        values = {net: mask * ((row >> index & 1) ^ (net in complements)) for index, net in enumerate(nets)}
        options = [{}]
        for net in unmatched:
            number, other, operator, unmatched_first = combined[net]
            seen_value = row >> names.index(f"combined {net}") & 1
            other_value = (row >> names.index(other) & 1) ^ (other in complements)
            possible = []
            for guess in (0, 1):
                pair = (guess, other_value) if unmatched_first else (other_value, guess)
                if TWO_INPUT[operator](pair[0], pair[1], 1) == seen_value:
                    possible.append(guess)
            options = [dict(option, **{net: guess}) for option in options for guess in possible]
        results = set()
        for option in options:
            results.add(new.value(d_net, dict(values, **{net: mask * guess for net, guess in option.items()}),
                                  None, {}, mask) & 1)
        if len(results) > 1:
            sys.exit(f"ECO ERROR: {label} depends on an unmatched net where its base net hides it")
        if results == {1}:
            table |= 1 << row
    for net in nets:
        print(f"{label}: cut point {net} -> variable {cut[net]} ({variables[cut[net]]['kind']}, "
              f"{len(variables[cut[net]]['nets'])} base nets{', complement' if net in complements else ''})")
    return [cut[net] for net in nets] + [combined[net][0] for net in unmatched], table


def forcing(numbers, table, rows):
    """The variables that force the next state on their own over the given rows, with the value they force."""
    forced = {}
    for index, number in enumerate(numbers):
        for level in (0, 1):
            values = {table >> row & 1 for row in rows if row >> index & 1 == level}
            if len(values) == 1:
                forced[number] = (level, values.pop())
    return forced


anchors = {}
for name in new_flops:
    found = cone_function(new.cells[name][1]["D"], name)
    if found is None:
        sys.exit(f"ECO ERROR: the next state of {name} has no small cut in the base")
    output = {"target": f"flop {name}", "variables": found[0], "table": found[1]}
    if not prove(output):
        sys.exit(f"ECO ERROR: the next state of {name} over cut points was not proved")
    outputs.append(output)

    # The reset forces the next state over every row, and the set forces the
    # other value where the reset is off. The flop sits by its set.
    numbers, table = found
    rows = range(1 << len(numbers))
    resets = forcing(numbers, table, rows)
    for reset, (level, value) in sorted(resets.items()):
        index = numbers.index(reset)
        quiet = [row for row in rows if row >> index & 1 != level]
        sets = {number: forced for number, forced in forcing(numbers, table, quiet).items()
                if forced[1] != value and variables[number]["kind"] != "flop"}
        if sets:
            anchors[name] = {"reset": reset, "set": min(sets)}
            break
    if name not in anchors:
        sys.exit(f"ECO ERROR: no reset and set found for {name}")
    print(f"{name}: reset v{anchors[name]['reset']}, set v{anchors[name]['set']} "
          f"({variables[anchors[name]['set']]['about']})")


def difference(key):
    """The leaves that the change of a register's next state depends on, and
    its table over them, exact up to EXHAUSTIVE_LEAVES leaves; a wider change
    gives its leaves and no table."""
    old_net = old_points[key]
    new_net = new_points[key]
    old_support = old.support(old_net, WIDE_LEAVES) or set()
    new_support = new.support(new_net, WIDE_LEAVES)
    if new_support is None:
        print(f"{key}: patched cone wider than {WIDE_LEAVES} leaves")
        return None
    keys = sorted(old_support | new_support)

    def term(leaves, mask):
        return new.value(new_net, {}, None, leaves, mask) ^ old.value(old_net, {}, None, leaves, mask)

    print(f"{key}: {len(keys)} leaves in both cones")
    # A leaf counts where flipping it changes the difference on random
    # values, on values mostly 0 and on values mostly 1, since a wide
    # decode switches only near one of its ends
    essential = set()
    for salt in ("difference", "mostly 0", "mostly 1"):
        leaves = {}
        for leaf in keys:
            value = leaf_value(leaf, salt)
            if salt != "difference":
                value &= leaf_value(leaf, salt + " again") & leaf_value(leaf, salt + " once more")
                if salt == "mostly 1":
                    value ^= MASK
            leaves[leaf] = value
        table = term(leaves, MASK)
        essential |= {leaf for leaf in keys if term(dict(leaves, **{leaf: leaves[leaf] ^ MASK}), MASK) != table}
    essential = sorted(essential)
    if len(essential) > EXHAUSTIVE_LEAVES or len(keys) > EXHAUSTIVE_LEAVES + 4:
        return keys, None
    columns, mask = truth_tables(essential)
    tables = set()
    for background in range(8):
        rng = random.Random(background)
        others = {leaf: (mask if rng.random() < 0.5 else 0) if background > 1 else mask * background
                  for leaf in keys if leaf not in columns}
        tables.add(term(dict(columns, **others), mask))
    if len(tables) != 1:
        print(f"{key}: change over {essential} depends on other leaves")
        return None
    print(f"{key}: change over {len(essential)} leaves: {' '.join(essential)}")
    return essential, tables.pop()


def nets_over(leaves, limit_depth=6):
    """Base nets near the given leaves whose support lies within them."""
    allowed = set(leaves)
    starts = []
    for leaf in leaves:
        if leaf.startswith("port "):
            starts.append(leaf[5:])
        else:
            name, pin = leaf.rsplit("/", 1)
            if name in old.cells:
                starts.append(old.cells[name][1][pin])
    found = set(starts)
    frontier_nets = list(starts)
    for depth in range(limit_depth):
        following = []
        for net in frontier_nets:
            for cell, pin in old.loads.get(net, []):
                master, pins = old.cells[cell]
                if SEQUENTIAL.match(master):
                    continue
                for output in cell_outputs.get(master, []):
                    target = pins.get(output)
                    if target and target not in found:
                        support = old.support(target, len(allowed))
                        if support is not None and support <= allowed and support:
                            found.add(target)
                            following.append(target)
        frontier_nets = following
    return sorted(found)



for key in [key for key in changed if key in old_points]:
    if key.startswith("port") or new.cells[key.split("/")[0]][0].startswith("fake"):
        sys.exit(f"ECO ERROR: {key} changed, which this script does not handle")
    found = difference(key)
    if found is None:
        whole = cone_function(new_points[key], key)
        if whole is None:
            sys.exit(f"ECO ERROR: the change of {key} is too wide for a metal-only ECO")
        print(f"{key}: whole next state over {len(whole[0])} cut points")
        output = {"target": f"pin {key}", "variables": whole[0], "table": whole[1]}
        if not prove(output):
            sys.exit(f"ECO ERROR: the whole next state of {key} over cut points was not proved")
        outputs.append(output)
        continue
    leaves, diff = found

    # How the change joins the old next state: set, clear or flip
    old_net = old_points[key]
    old_first = old_values[old_net]
    change_first = new_values[new_points[key]] ^ old_first
    if old_first & change_first == 0:
        join = "or"
    elif (MASK ^ old_first) & change_first == 0:
        join = "and_not"
    else:
        join = "xor"

    # The change over one or two base nets where they exist, else over its
    # leaves. Nets are compared by their table over the leaves where the
    # change is narrow, else by both simulations.
    if diff is not None:
        columns, mask = truth_tables(leaves)

        def signature(net):
            return old.value(net, {}, None, columns, mask)
    else:
        old_second, new_second = second_values()
        mask = (1 << (2 * PATTERNS)) - 1

        def signature(net):
            return old_values[net] | old_second[net] << PATTERNS
        diff = change_first | (new_second[new_points[key]] ^ old_second[old_net]) << PATTERNS
        print(f"{key}: change over {len(leaves)} leaves, compared by simulation")
        leaves = None
    candidates = {}
    for net in nets_over(leaves or found[0]):
        if db_net(net) is None:
            continue
        try:
            candidates.setdefault(signature(net), []).append(net)
        except KeyError:
            continue
    # The new flops' outputs, which the base lacks
    for name in new_flops:
        qn = new.cells[name][1]["QN"]
        leaf = f"{name}/QN"
        if leaves is not None and leaf in columns:
            candidates.setdefault(columns[leaf], []).append("new flop " + name)
        elif leaves is None:
            candidates.setdefault(new_values[qn] | second_values()[1][qn] << PATTERNS, []).append("new flop " + name)
    # Every base net (or its complement) whose signature equals the change is
    # a candidate; the first whose plan z3 proves is taken
    options = [([net], lambda values, m: values[0]) for net in candidates.get(diff, [])]
    options += [([net], lambda values, m: m ^ values[0]) for net in candidates.get(mask ^ diff, [])]
    # Else the fewest base nets, taken greedily, of which the change is a
    # function; a setting of them that no leaf setting gives reads 0
    if not options:
        first_nets = {table: nets[0] for table, nets in candidates.items()}
        rows = range(mask.bit_length())
        chosen = []
        while True:
            groups = {}
            for row in rows:
                signature_row = tuple(table >> row & 1 for table, net in chosen)
                groups.setdefault(signature_row, set()).add(diff >> row & 1)
            if all(len(values) == 1 for values in groups.values()) or len(chosen) >= 4:
                break

            def split(candidate):
                table = candidate[0]
                counts = {}
                for row in rows:
                    signature_row = tuple(chosen_table >> row & 1 for chosen_table, net in chosen) + (table >> row & 1,)
                    pair = counts.setdefault(signature_row, [0, 0])
                    pair[diff >> row & 1] += 1
                return -sum(zeros * ones for zeros, ones in counts.values()), -len(counts)
            best = max(sorted(first_nets.items(), key=lambda item: item[1]), key=split)
            chosen.append((best[0], best[1]))
        print(f"{key}: {len(first_nets)} candidate nets, tried {' '.join(net for table, net in chosen)}")
        if all(len(values) == 1 for values in groups.values()):
            nets = [net for table, net in chosen]
            function_of = {signature_row: values.pop() for signature_row, values in groups.items()}

            def compose(values, m, function_of=function_of, count=len(nets)):
                result = 0
                for row in range(m.bit_length()):
                    signature_row = tuple(values[index] >> row & 1 for index in range(count))
                    if function_of.get(signature_row, 0):
                        result |= 1 << row
                return result
            options.append((nets, compose))
            print(f"{key}: change is a function of {len(nets)} base nets: {' '.join(nets)}")
    # Variables of an attempt that is not proved are taken back
    snapshot = (len(variables), dict(variable_of))

    def restore():
        del variables[snapshot[0]:]
        variable_of.clear()
        variable_of.update(snapshot[1])

    def old_variable():
        return variable("old", key, [db_inst(key.split("/")[0]).findITerm(key.split("/")[1]).getNet().getName()],
                        f"old next state of {key}")

    def joined(change, old_column, table_mask):
        if join == "or":
            return old_column | change
        if join == "and_not":
            return old_column & (table_mask ^ change)
        return old_column ^ change

    planned = None
    for nets, compose in options:
        restore()
        change_variables = [leaf_variable(f"{net[9:]}/QN") if net.startswith("new flop ") else
                            variable("cut", net, [net], f"base net for the change of {key}") for net in nets]
        # The composed table over (old, nets), old fastest
        names = ["old"] + nets
        table_columns, table_mask = truth_tables(names)
        change = compose([table_columns[net] for net in nets], table_mask)
        output = {"target": f"pin {key}", "variables": [old_variable()] + change_variables,
                  "table": joined(change, table_columns["old"], table_mask)}
        print(f"{key}: change is {' and '.join(nets)} composed, joined by {join}")
        if prove(output):
            planned = output
            break
    if planned is None and leaves is not None:
        restore()
        change_variables = [leaf_variable(leaf) for leaf in leaves]
        names = ["old"] + leaves
        table_columns, table_mask = truth_tables(names)
        shifted = 0
        for row in range(1 << len(leaves)):
            if diff >> row & 1:
                shifted |= 3 << (2 * row)
        output = {"target": f"pin {key}", "variables": [old_variable()] + change_variables,
                  "table": joined(shifted & table_mask, table_columns["old"], table_mask)}
        print(f"{key}: change over {len(leaves)} leaves, joined by {join}")
        if prove(output):
            planned = output
    if planned is None:
        # The whole next state over cut points of the patched netlist
        restore()
        whole = cone_function(new_points[key], key)
        if whole is not None:
            output = {"target": f"pin {key}", "variables": whole[0], "table": whole[1]}
            print(f"{key}: whole next state over {len(whole[0])} cut points")
            if prove(output):
                planned = output
    if planned is None:
        restore()
        sys.exit(f"ECO ERROR: no plan for the change of {key} was proved")
    outputs.append(planned)


# Spare-only Liberty for ABC, cut out of the kit's slow files
def spare_liberty(path):
    header = None
    cells = []
    for file in sorted(os.listdir(lib_dir)):
        if not (file.endswith("_RVT_SS.lib")):
            continue
        text = open(os.path.join(lib_dir, file)).read()
        if header is None:
            header = text[:text.index("\n  cell (")]
        for master in SPARE_KINDS:
            start = text.find(f"\n  cell ({master}) {{")
            if start < 0:
                continue
            depth = 0
            for position in range(text.index("{", start), len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        cells.append(text[start:position + 1])
                        break
    if len(cells) != len(SPARE_KINDS):
        sys.exit(f"ECO ERROR: found {len(cells)} of the {len(SPARE_KINDS)} spare cells in {lib_dir}")
    open(path, "w").write(header + "".join(cells) + "\n}\n")


liberty = os.path.join(record_dir, "spares.lib")
spare_liberty(liberty)
lines = [".model change", ".inputs " + " ".join(f"v{index}" for index in range(len(variables))),
         ".outputs " + " ".join(f"out{index}" for index in range(len(outputs)))]
for index, output in enumerate(outputs):
    names = [f"v{number}" for number in output["variables"]]
    lines.append(".names " + " ".join(names) + f" out{index}")
    for row in range(1 << len(names)):
        if output["table"] >> row & 1:
            lines.append("".join(str(row >> column & 1) for column in range(len(names))) + " 1")
lines.append(".end")
blif = os.path.join(record_dir, "change.blif")
mapped = os.path.join(record_dir, "change.v")
open(blif, "w").write("\n".join(lines) + "\n")
script = f"read_blif {blif}; techmap; opt; abc -liberty {liberty}; opt_clean -purge; " \
         f"write_verilog -noattr -noexpr -nohex -nodec {mapped}"
subprocess.run(["yosys", "-q", "-p", script], check=True, env=dict(os.environ, TMPDIR="/tmp"))
text = open(mapped).read()
aliases = dict((plain(left), plain(right)) for left, right in re.findall(r"^\s*assign (\S+) = (\S+);$", text, re.M))
ports, cells = parse_netlist(text)


def signal(net):
    net = aliases.get(net, net)
    if re.fullmatch(r"v\d+", net):
        return {"variable": int(net[1:])}
    if re.fullmatch(r"out\d+", net):
        return {"gate_net": net}
    if net.startswith(("1'", "0'")):
        sys.exit(f"ECO ERROR: constant {net} in the mapped change")
    return {"gate_net": net}


gates = []
for name, (master, pins) in sorted(cells.items()):
    if master not in SPARE_KINDS:
        sys.exit(f"ECO ERROR: ABC used {master}, which no spare holds")
    outputs_of = cell_outputs[master]
    gates.append({"name": name.strip("_"), "kind": SPARE_KINDS[master], "master": master,
                  "inputs": {pin: signal(net) for pin, net in pins.items() if pin not in outputs_of},
                  "output": {pin: aliases.get(net, net) for pin, net in pins.items() if pin in outputs_of}})
targets = []
for index, output in enumerate(outputs):
    targets.append({"target": output["target"], "signal": signal(f"out{index}")})

kinds = {}
for gate in gates:
    kinds[gate["kind"]] = kinds.get(gate["kind"], 0) + 1
print("spare functions needed: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
      + f", {len(new_flops)} flop")
json.dump({"variables": variables, "gates": gates, "targets": targets, "flops": new_flops, "anchors": anchors},
          open(os.path.join(record_dir, "plan.json"), "w"), indent=1)
with open(os.path.join(record_dir, "cut_points.txt"), "w") as file:
    file.write("variable kind key base_nets about\n")
    for index, entry in enumerate(variables):
        file.write(f"v{index} {entry['kind']} {entry['key']} {len(entry['nets'])} {entry['about']}\n")
