# Edges at the output of each clock-gate cell against its enabled clock edges,
# over one workload run of the edge-count bench
import csv
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check import read_run, read_table  # noqa: E402

CLOCKS = ("clk_dsp", "clk_half", "clk_rx", "clk_apb")
KINDS = ("unit", "macro")
COUNTS = ("clock_edges", "enabled_edges", "gated_edges", "matched", "test_edges", "scan_edges") + CLOCKS
LINE = re.compile(r"CLOCK_GATE (?P<path>\S.*) " + " ".join(f"{name}=(?P<{name}>\\d+)" for name in COUNTS) + "$")
MODULE = re.compile(r"^module (\w+) \(([^)]*)\);\n(.*?)^endmodule", re.M | re.S)
LATCH = re.compile(r"if \(!(\w+)\) open = (\w+) \| (\w+|1'b0);")
OUTPUT = re.compile(r"assign (\w+) = (\w+) & open;")


def write_binds(cells_path, binds_path):
    """Binds the counter into every clock-gate model of cells_path; the number of cells bound."""
    with open(cells_path) as file:
        text = file.read()
    binds = []
    for name, _, body in MODULE.findall(text):
        latch = LATCH.search(body)
        output = OUTPUT.search(body)
        if not latch or not output or output.group(2) != latch.group(1):
            continue
        clock, enable, test = latch.groups()
        binds.append(f"bind {name} clock_gate_counter u_gate_edges (\n"
                     f"  .clock({clock}), .enable({enable}), .test_enable({test}), .gated_clock({output.group(1)})\n"
                     f");\n")
    with open(binds_path, "w") as file:
        file.write("// Made by lowpower/edges/gates.py from the cell models\n\n" + "\n".join(binds))
    return len(binds)


def read_gates(path):
    """[(instance, clock, kind, macro_pin)] of the table of clock-gate cells."""
    rows = []
    with open(path) as file:
        reader = csv.DictReader((line for line in file if not line.startswith("#")), delimiter="\t")
        for row in reader:
            fields = [row.get(key) for key in ("instance", "clock", "kind", "macro_pin")]
            if None in fields or row.get(None) or fields[1] not in CLOCKS or fields[2] not in KINDS \
                    or (fields[2] == "unit") != (fields[3] == "-"):
                sys.exit(f"gate edges: unreadable row in {path}: {row}")
            rows.append(tuple(fields))
    if not rows:
        sys.exit(f"gate edges: no gates in {path}")
    return rows


def read_gate_counts(path):
    """{instance: counts} of the CLOCK_GATE lines of one simulation log, and the lines not understood."""
    counts = {}
    problems = []
    with open(path, errors="replace") as file:
        for line in file:
            line = line.rstrip("\n")
            if not line.startswith("CLOCK_GATE"):
                continue
            match = LINE.match(line)
            path_name = match.group("path").replace("\\", "").replace(" ", "") if match else ""
            if not path_name.startswith("txdsp_tb.dut."):
                problems.append(f"unparsed line: {line}")
                continue
            instance = path_name[len("txdsp_tb.dut."):].rsplit(".", 1)[0]
            if instance in counts:
                problems.append(f"counted twice: {instance}")
            counts[instance] = {name: int(match.group(name)) for name in COUNTS}
    return counts, problems


def judge(gates, counts, pin_edges):
    """One line per gate and the number of misses."""
    lines = []
    misses = 0
    for instance, clock, kind, macro_pin in gates:
        name = f"{instance} {clock} {kind}"
        count = counts.get(instance)
        if count is None:
            lines.append(f"MISS {name}: no count")
            misses += 1
            continue
        if count["scan_edges"]:
            lines.append(f"MISS {name}: scan_en high on {count['scan_edges']} clock edges, so the enable alone "
                         "does not decide the edges")
            misses += 1
            continue
        if count["clock_edges"] != count[clock]:
            lines.append(f"MISS {name}: {count['clock_edges']} clock edges, {clock} has {count[clock]}")
            misses += 1
            continue
        extra = count["gated_edges"] - count["matched"]
        missing = count["enabled_edges"] - count["matched"]
        text = (f"{count['gated_edges']} edges, {count['enabled_edges']} enabled of {count['clock_edges']} "
                f"clock edges, {extra} extra, {missing} missing")
        if count["test_edges"]:
            text += f", SE high on {count['test_edges']}"
        ok = extra == 0 and missing == 0
        if kind == "macro":
            edges = pin_edges.get(macro_pin)
            if edges != count["gated_edges"]:
                text += f", {macro_pin} has {'no count' if edges is None else f'{edges} edges'}"
                ok = False
        lines.append(f"{'PASS' if ok else 'MISS'} {name}: {text}")
        misses += not ok
    return lines, misses


def main():
    if sys.argv[1] == "binds":
        bound = write_binds(sys.argv[2], sys.argv[3])
        print(f"gate edges: {bound} clock-gate cells of {sys.argv[2]} bound to the counter")
        return 0

    gate_path, macro_path, run_path = sys.argv[1:4]
    gates = read_gates(gate_path)
    counts, problems = read_gate_counts(run_path)
    macro_counts, run_problems = read_run(run_path)
    problems += run_problems
    pin_edges = {f"{instance}/{pin}": values["pin_edges"] for (instance, pin, _), values in macro_counts.items()}

    # Both tables name the same gated SRAM pins
    gated_pins = {f"{instance}/{pin}" for instance, pin, _, gated, _ in read_table(macro_path) if gated}
    gate_pins = [macro_pin for _, _, kind, macro_pin in gates if kind == "macro"]
    for pin in sorted(gated_pins - set(gate_pins)):
        problems.append(f"{pin} is gated in {macro_path} but has no gate in {gate_path}")
    for pin in sorted(set(gate_pins) - gated_pins):
        problems.append(f"{pin} has a gate in {gate_path} but is not gated in {macro_path}")
    for pin in sorted({pin for pin in gate_pins if gate_pins.count(pin) > 1}):
        problems.append(f"{pin} has more than one gate in {gate_path}")

    lines, misses = judge(gates, counts, pin_edges)
    for instance in sorted(set(counts) - {gate[0] for gate in gates}):
        problems.append(f"{instance} is counted but not in {gate_path}")
    for line in lines:
        print(line)
    for problem in problems:
        print(f"MISS {problem}")
    print(f"gate edges: {len(gates)} gates, {len(gates) - misses} passed, {misses} missed"
          + (f", {len(problems)} other failures" if problems else "") + f" ({run_path})")
    return 1 if misses or problems else 0


if __name__ == "__main__":
    sys.exit(main())
