# Settling time of the two-stage synchronizers at SS, from the kit's Liberty
import argparse
import glob
import gzip
import os
import re
import sys

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
GROUPS = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNER = "SS"

# We take the sign-off's clock-pin slew bar as the clock's slew, and 2 fF of
# wire on each net between the stages, more than any of them has in 2.0's
# extracted layout at SS (1.75 fF at most).
CLOCK_SLEW_PS = 60.0
WIRE_FF = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("sdc", nargs="+")
arguments = parser.parse_args()


def miss(message):
    sys.exit(f"MISS settling: {message}")


# Netlist
def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Input ports and {instance: (cell, {pin: net})} of a flat Verilog netlist."""
    if not os.path.isfile(path):
        miss(f"{path} does not exist")
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    inputs = set()
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        declaration = re.match(r"input\s+(?:\[[^\]]*\]\s*)?(.+)$", statement, re.S)
        if declaration:
            inputs.update(net_name(name) for name in declaration.group(1).split(","))
            continue
        instance = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("module", "wire", "assign", "output", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", instance.group(3)):
            pins[pin] = net_name(net)
        instances[net_name(instance.group(2))] = (instance.group(1), pins)
    if not instances:
        miss(f"{path} holds no cell instance")
    return inputs, instances


OUTPUT_PINS = ("Y", "QN", "Q", "GCLK")

inputs, instances = read_netlist(arguments.netlist)
drivers = {}
loads = {}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))


def is_flop(cell):
    return re.match(r"(DFF|SDF|ASYNC_DFF)", cell) is not None


def clock_port(name):
    """The clock input port that reaches a flop through buffers and clock gates."""
    net = instances[name][1].get("CLK")
    for _ in range(100):
        if net in inputs:
            return net
        if net not in drivers:
            miss(f"the clock of {name} stops at net {net}, which has no driver")
        driver = instances[drivers[net][0]]
        net = driver[1].get("CLK" if driver[0].startswith("ICG") else "A")
    miss(f"the clock of {name} does not reach a port")


def path_to_second_stage(name):
    """Buffers and inverters from a first stage's output to a flop's D pin, and that flop."""
    cell, pins = instances[name]
    output = pins.get("QN", pins.get("Q"))
    paths = [([], output)]
    for _ in range(3):
        following = []
        for chain, net in paths:
            for load, pin in loads.get(net, []):
                load_cell = instances[load][0]
                if is_flop(load_cell) and pin == "D":
                    return chain, load
                if re.match(r"(INV|BUF)", load_cell) and pin == "A":
                    following.append((chain + [load], instances[load][1]["Y"]))
        paths = following
    miss(f"no second stage follows the first stage {name}")


# Liberty
library_text = {}


def library_files(cell):
    flavour = FLAVOURS.get(cell.rsplit("_", 1)[-1])
    if flavour is None:
        miss(f"{cell} has no threshold flavour that the kit names")
    files = []
    for group in GROUPS:
        files += sorted(glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_{group}_{flavour}_{CORNER}_nldm_*.lib*")))
    if not files:
        miss(f"no {CORNER} Liberty of flavour {flavour} in {LIBERTY}")
    return files


def read_text(path):
    if path not in library_text:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            library_text[path] = file.read().replace("\\\n", " ")
    return library_text[path]


def parse_group(text, start):
    """A Liberty group from the position after its opening brace: (attributes, [(kind, name, group)], end)."""
    attributes = {}
    groups = []
    token = re.compile(r"\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;\n]*);?|(\w+)\s*\(([^)]*)\)\s*;|(\}))")
    position = start
    while position < len(text):
        match = token.match(text, position)
        if match is None:
            miss(f"cannot read Liberty near: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            inner, children, position = parse_group(text, position)
            groups.append((match.group(1), match.group(2).strip().strip('"'), (inner, children)))
        elif match.group(3):
            attributes[match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            attributes[match.group(5)] = match.group(6)
        else:
            return attributes, groups, position
    miss("a Liberty group is not closed")


cells = {}


def liberty_cell(cell):
    if cell in cells:
        return cells[cell]
    for path in library_files(cell):
        text = read_text(path)
        header = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
        if header:
            attributes, groups, _ = parse_group(text, header.end())
            pins = {name: group for kind, name, group in groups if kind == "pin"}
            cells[cell] = (os.path.basename(path), pins)
            return cells[cell]
    miss(f"cell {cell} is not in the {CORNER} Liberty files of {LIBERTY}")


def pin_capacitance(cell, pin):
    attributes = liberty_cell(cell)[1].get(pin, ({}, []))[0]
    values = [float(attributes[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance") if key in attributes]
    if not values:
        miss(f"{cell} pin {pin} has no capacitance")
    return max(values)


def timing_groups(cell, pin, related, types):
    pins = liberty_cell(cell)[1]
    if pin not in pins:
        miss(f"{cell} has no pin {pin}")
    found = [group for kind, _, group in pins[pin][1]
             if kind == "timing" and group[0].get("related_pin") == related and group[0].get("timing_type") in types]
    if not found:
        miss(f"{cell} has no {'/'.join(types)} arc from {related} to {pin}")
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def interpolate(index, x):
    """Lower position and fraction of x on an index, extrapolating at the ends."""
    lower = 0
    while lower < len(index) - 2 and x > index[lower + 1]:
        lower += 1
    return lower, (x - index[lower]) / (index[lower + 1] - index[lower])


def lookup(cell, group, table, first, second):
    """Bilinear lookup of a 7x7 table of a timing group at (index_1, index_2)."""
    tables = {name: attributes for kind, name, (attributes, _) in group[1] if kind == table}
    if not tables:
        miss(f"{cell} has no {table} table")
    attributes = next(iter(tables.values()))
    if not all(key in attributes for key in ("index_1", "index_2", "values")):
        miss(f"the {table} table of {cell} has no index or values of its own")
    rows = numbers(attributes["index_1"])
    columns = numbers(attributes["index_2"])
    values = numbers(attributes["values"])
    if len(values) != len(rows) * len(columns):
        miss(f"the {table} table of {cell} is not {len(rows)} by {len(columns)}")
    row, row_fraction = interpolate(rows, first)
    column, column_fraction = interpolate(columns, second)

    def value(i, j):
        return values[i * len(columns) + j]

    near = value(row, column) + column_fraction * (value(row, column + 1) - value(row, column))
    far = value(row + 1, column) + column_fraction * (value(row + 1, column + 1) - value(row + 1, column))
    return near + row_fraction * (far - near)


def net_load(net):
    return WIRE_FF + sum(pin_capacitance(instances[load][0], pin) for load, pin in loads.get(net, []))


def opposite(edge):
    return "fall" if edge == "rise" else "rise"


def settling_path(first):
    """(total, (clock-to-output, gates, setup), second stage) of the worse edge, and the gates' cells."""
    chain, second = path_to_second_stage(first)
    first_cell, first_pins = instances[first]
    output_pin = "QN" if "QN" in first_pins else "Q"
    launch = timing_groups(first_cell, output_pin, "CLK", ("rising_edge",))[0]
    output_net = first_pins[output_pin]
    second_cell = instances[second][0]
    setups = timing_groups(second_cell, "D", "CLK", ("setup_rising",))
    worst = None
    for edge in ("rise", "fall"):
        load = net_load(output_net)
        clock_to_output = lookup(first_cell, launch, f"cell_{edge}", CLOCK_SLEW_PS, load)
        slew = lookup(first_cell, launch, f"{edge}_transition", CLOCK_SLEW_PS, load)
        gates = 0.0
        for gate in chain:
            gate_cell, gate_pins = instances[gate]
            arc = timing_groups(gate_cell, "Y", "A", ("combinational",))[0]
            if gate_cell.startswith("INV"):
                edge = opposite(edge)
            load = net_load(gate_pins["Y"])
            gates += lookup(gate_cell, arc, f"cell_{edge}", slew, load)
            slew = lookup(gate_cell, arc, f"{edge}_transition", slew, load)
        setup = max(lookup(second_cell, check, f"{edge}_constraint", slew, CLOCK_SLEW_PS) for check in setups)
        total = clock_to_output + gates + setup
        if worst is None or total > worst[0]:
            worst = (total, (clock_to_output, gates, setup), second)
    return worst, [instances[gate][0] for gate in chain]


# Constraints
def read_clocks(path):
    """{clock: (period, setup uncertainty)} in ps from an SDC that sets both by variables or numbers."""
    if not os.path.isfile(path):
        miss(f"{path} does not exist")
    with open(path) as file:
        text = file.read()
    variables = {name: float(value) for name, value in re.findall(r"^set\s+(\w+)\s+(-?[\d.]+)\s*$", text, re.M)}

    def value(expression):
        for name in re.findall(r"\$(\w+)", expression):
            if name not in variables:
                miss(f"{path} uses ${name} without setting it to a number")
        expression = re.sub(r"\$(\w+)", lambda match: repr(variables[match.group(1)]), expression)
        if not re.fullmatch(r"[\d.\s*/+()-]+", expression):
            miss(f"{path} has an expression that this script cannot evaluate: {expression}")
        return eval(expression)

    clocks = {}
    for name, period in re.findall(r"create_clock\s+-name\s+(\w+)\s+-period\s+(\S+)", text):
        uncertainty = re.search(r"set_clock_uncertainty\s+-setup\s+(?:\[expr\s*\{([^}]*)\}\]|(\S+))\s+\[get_clocks\s+"
                                + re.escape(name) + r"\]", text)
        if uncertainty is None:
            miss(f"{path} sets no setup uncertainty on {name}")
        clocks[name] = (value(period), value(uncertainty.group(1) or uncertainty.group(2)))
    if not clocks:
        miss(f"{path} creates no clock")
    return clocks


constraints = [(os.path.basename(path), read_clocks(path)) for path in arguments.sdc]

# Synchronizers: a flop named stage1 and the flop on the same clock whose D it drives
synchronizers = {}
for name, (cell, pins) in sorted(instances.items()):
    stage = re.match(r"(.+)\.stage1(\[\d+\])?\$", name)
    if stage is None or not is_flop(cell):
        continue
    (total, parts, second), gates = settling_path(name)
    clock = clock_port(name)
    if clock_port(second) != clock:
        miss(f"the two stages {name} and {second} are on different clocks")
    entry = synchronizers.setdefault(stage.group(1), {"bits": 0, "clock": clock, "worst": None})
    entry["bits"] += 1
    if entry["worst"] is None or total > entry["worst"][0]:
        entry["worst"] = (total, parts, f"{cell}, {'/'.join(gates) + ', ' if gates else ''}{instances[second][0]}")
if not synchronizers:
    miss(f"{arguments.netlist} has no synchronizer first stage (an instance named *.stage1)")

# Report
print(f"{CORNER} Liberty: {', '.join(sorted({library for library, _ in cells.values()}))}")
print(f"clock slew {CLOCK_SLEW_PS:.0f} ps, each net's load its pins plus {WIRE_FF:.1f} fF of wire, times in ps")
print()
header = f"{'synchronizer':44} {'bits':>4}  {'clock':8} {'clk-to-Q':>8} {'gates':>6} {'setup':>6} {'path':>6}"
for sdc, _ in constraints:
    header += f"  {sdc + ' T / U / settling':>34}"
print(header)
for name, entry in sorted(synchronizers.items(), key=lambda item: (item[1]["clock"], item[0])):
    total, (clock_to_output, gates, setup), stage_cells = entry["worst"]
    line = f"{name:44} {entry['bits']:4}  {entry['clock']:8} {clock_to_output:8.1f} {gates:6.1f} {setup:6.1f} {total:6.1f}"
    for sdc, clocks in constraints:
        if entry["clock"] not in clocks:
            miss(f"{sdc} has no clock {entry['clock']}")
        period, uncertainty = clocks[entry["clock"]]
        line += f"  {period:14.0f} / {uncertainty:5.1f} / {period - uncertainty - total:7.1f}"
    print(line)
print()
for name, entry in sorted(synchronizers.items()):
    print(f"{name}: {entry['worst'][2]}")
