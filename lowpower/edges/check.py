# Edges at each SRAM clock pin against its port's accesses over one workload run
import csv
import re
import sys

CLOCKS = ("clk_dsp", "clk_half", "clk_rx")
COUNTS = ("pin_edges", "idle_edges", "edges", "accesses", "matched", "matched_accesses", "enable_toggles")
GROUPS = ("address", "data", "mask", "control")
LINE = re.compile(
    r"MACRO_PORT (?P<path>\S.*) pin=(?P<pin>\w+) enable=(?P<enable>\w+) clock=(?P<clock>\w+) "
    + " ".join(f"{name}=(?P<{name}>\\d+)" for name in COUNTS) + " "
    + " ".join(f"{name}=(?P<{name}_access>\\d+)/(?P<{name}_idle>\\d+)" for name in GROUPS) + "$")


def read_table(path):
    """[(instance, pin, clock, gated, enable)] of the table of SRAM clock pins."""
    rows = []
    with open(path) as file:
        reader = csv.DictReader((line for line in file if not line.startswith("#")), delimiter="\t")
        for row in reader:
            fields = [row.get(key) for key in ("instance", "pin", "clock", "gated", "enable")]
            if None in fields or row.get(None) or fields[2] not in CLOCKS or fields[3] not in ("yes", "no"):
                sys.exit(f"edges: unreadable row in {path}: {row}")
            rows.append((fields[0], fields[1], fields[2], fields[3] == "yes", fields[4]))
    if not rows:
        sys.exit(f"edges: no pins in {path}")
    return rows


def instance_name(path):
    """Instance name of the macro, as the database gives it, from the counter's path."""
    macro = path.rsplit(".", 2)[0].replace("\\", "").replace(" ", "")
    if not macro.startswith("txdsp_tb.dut."):
        return None
    return macro[len("txdsp_tb.dut."):]


def read_run(path):
    """{(instance, pin, clock): counts} of one simulation log, and the reasons it can't be judged."""
    counts = {}
    problems = []
    passed = finished = False
    with open(path, errors="replace") as file:
        for line in file:
            line = line.rstrip("\n")
            if line.startswith("BENCH PASS"):
                passed = True
            if "Verilog $finish" in line:
                finished = True
            if not line.startswith("MACRO_PORT"):
                continue
            match = LINE.match(line)
            instance = instance_name(match.group("path")) if match else None
            if not instance:
                problems.append(f"unparsed line: {line}")
                continue
            key = (instance, match.group("pin"), match.group("clock"))
            if key in counts:
                problems.append(f"counted twice: {' '.join(key)}")
            values = {name: int(match.group(name)) for name in COUNTS}
            for group in GROUPS:
                values[f"{group}_access"] = int(match.group(f"{group}_access"))
                values[f"{group}_idle"] = int(match.group(f"{group}_idle"))
            values["enable"] = match.group("enable")
            counts[key] = values
    if not finished:
        problems.append("the simulation did not reach $finish")
    if not passed:
        problems.append("the bench did not print BENCH PASS")
    return counts, problems


def judge(table, counts):
    """One line per pin and the number of misses."""
    lines = []
    misses = 0
    for instance, pin, clock, gated, enable in table:
        count = counts.get((instance, pin, clock))
        name = f"{instance}/{pin} {clock} {'gated' if gated else 'ungated'}"
        if count is None:
            lines.append(f"MISS {name}: no count")
            misses += 1
            continue
        if count["enable"] != enable:
            lines.append(f"MISS {name}: the model counts {count['enable']} as the enable, the table {enable}")
            misses += 1
            continue
        edges = count["pin_edges"]
        # An edge away from every edge of the pin's clock counts as extra too.
        extra = count["idle_edges"] + max(0, edges - count["matched"])
        missing = count["accesses"] - count["matched_accesses"]
        if gated:
            ok = extra == 0 and missing == 0 and edges == count["accesses"]
            text = (f"{edges} edges, {count['accesses']} accesses of {count['edges']} clock edges, "
                    f"{extra} extra, {missing} missing")
        else:
            ok = edges == count["edges"] == count["matched"]
            text = f"{edges} edges, {count['matched']} of {count['edges']} clock edges matched"
        lines.append(f"{'PASS' if ok else 'MISS'} {name}: {text}")
        misses += not ok
    return lines, misses


def same_function(macro_dir, model_dir, names):
    """Names of counting models whose function differs from the macro model's."""
    differ = []
    for name in names:
        with open(f"{macro_dir}/{name}.sv") as file:
            macro = [line for line in file if not line.startswith("//")]
        with open(f"{model_dir}/{name}.sv") as file:
            text = file.read()
        body = text[text.index("module "):text.index("  macro_port_counter")].splitlines(keepends=True)
        if body != macro[:-1] or macro[-1].strip() != "endmodule":
            differ.append(name)
    return differ


def main():
    if sys.argv[1] == "models":
        macro_dir, model_dir = sys.argv[2:4]
        names = sys.argv[4:]
        differ = same_function(macro_dir, model_dir, names)
        for name in differ:
            print(f"edges: {model_dir}/{name}.sv does not behave as {macro_dir}/{name}.sv")
        if differ or not names:
            return 1
        print(f"edges: {len(names)} counting models with the function of {macro_dir}")
        return 0

    table_path, run_path = sys.argv[1:3]
    table = read_table(table_path)
    counts, problems = read_run(run_path)
    lines, misses = judge(table, counts)
    listed = {(instance, pin) for instance, pin, _, _, _ in table}
    for instance, pin in sorted({(key[0], key[1]) for key in counts} - listed):
        problems.append(f"{instance}/{pin} is counted but not in {table_path}")
    for line in lines:
        print(line)
    for problem in problems:
        print(f"MISS {problem}")
    failed = misses + len(problems)
    print(f"edges: {len(table)} pins, {len(table) - misses} passed, {misses} missed"
          + (f", {len(problems)} other failures" if problems else "") + f" ({run_path})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
