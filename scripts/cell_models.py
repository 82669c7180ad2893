# Verilog models of the kit's cells, made from its typical Liberty
import glob
import gzip
import os
import re
import sys

LIBERTY = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
FLAVOURS = ("LVT", "RVT", "SLVT")

# Flops change 10 ps after their clock edge, and every other cell at once.
# Every register then sees its edge before any data moves, however deep it
# sits in the clock tree.
CLOCK_TO_OUTPUT_PS = 10


def read_cells(path):
    """{cell: {"pins": {pin: attributes}, "ff": ..., "latch": ..., "gate": ...}} of one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read().replace("\\\n", " ")
    cells = {}
    stack = []
    for line in text.splitlines():
        line = line.strip()
        header = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if header:
            kind = header.group(1)
            names = [name.strip() for name in header.group(2).replace('"', "").split(",")]
            entry = {"kind": kind, "names": names, "attributes": {}}
            stack.append(entry)
            if kind == "cell":
                cells[entry["names"][0]] = {"pins": {}, "ff": None, "latch": None, "gate": None}
            elif len(stack) == 3 and stack[1]["kind"] == "cell":
                cell = cells[stack[1]["names"][0]]
                if kind == "pin":
                    cell["pins"][entry["names"][0]] = entry["attributes"]
                elif kind in ("ff", "latch"):
                    cell[kind] = entry
        else:
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute and stack:
                stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
                if stack[-1]["kind"] == "cell" and attribute.group(1) == "clock_gating_integrated_cell":
                    cells[stack[-1]["names"][0]]["gate"] = attribute.group(2).strip()
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    return cells


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def edge(condition):
    condition = condition.strip()
    return f"negedge {condition[1:]}" if condition.startswith("!") else f"posedge {condition}"


def model(name, cell):
    pins = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {cell['pins'][pin]['direction']} {pin};")

    # Flop
    ff = cell["ff"]
    if ff:
        state, inverse = ff["names"]
        attributes = ff["attributes"]
        events = [edge(attributes["clocked_on"])]
        branches = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in attributes:
                events.append(edge(attributes[key]))
                branches.append(f"if ({expression(attributes[key])}) {state} <= #{CLOCK_TO_OUTPUT_PS} {value};")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({' or '.join(events)})")
        next_state = f"{state} <= #{CLOCK_TO_OUTPUT_PS} {expression(attributes['next_state'])};"
        if branches:
            lines.append("    " + " else ".join(branches) + f" else {next_state}")
        else:
            lines.append(f"    {next_state}")

    # Latch
    latch = cell["latch"]
    if latch:
        state, inverse = latch["names"]
        attributes = latch["attributes"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append("  always @*")
        lines.append(f"    if ({expression(attributes['enable'])}) {state} = {expression(attributes['data_in'])};")

    # Clock gate: a latch open while the clock is low, then an AND
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol":
            sys.exit(f"cell models: {name} is a {cell['gate']} clock gate, which has no model here")
        role = {key: pin for pin, attributes in cell["pins"].items()
                for key in attributes if key.startswith("clock_gate_")}
        clock = role["clock_gate_clock_pin"]
        enable = role["clock_gate_enable_pin"]
        test = role.get("clock_gate_test_pin", "1'b0")
        lines.append("  reg open;")
        lines.append("  always @*")
        lines.append(f"    if (!{clock}) open = {enable} | {test};")
        lines.append(f"  assign {role['clock_gate_out_pin']} = {clock} & open;")

    for pin in pins:
        function = cell["pins"][pin].get("function")
        if cell["pins"][pin]["direction"] == "output" and function:
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# Cells named in the netlist, or listed on the command line
output = sys.argv[1]
wanted = set()
for source in sys.argv[2:]:
    if os.path.isfile(source):
        with open(source) as netlist:
            wanted |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read(), re.M))
    else:
        wanted.add(source)

library = {}
for group, date in GROUPS.items():
    for flavour in FLAVOURS:
        for path in glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_{date}.lib*")):
            for name, cell in read_cells(path).items():
                library.setdefault(name, cell)

missing = sorted(wanted - set(library))
if missing:
    sys.exit(f"cell models: no Liberty cell for {', '.join(missing)}")
with open(output, "w") as file:
    file.write("`timescale 1ps/1ps\n\n")
    for name in sorted(wanted):
        file.write(model(name, library[name]) + "\n\n")
print(f"cell models: {len(wanted)} cells written to {output}")
