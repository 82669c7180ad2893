# Duty of each SRAM port over the 1.2 workload, and the 1.2 power figures
# that release 2.0 is judged against, as reStructuredText tables
import collections
import csv
import glob
import json
import os
import re
import sys
import tomllib

# The checker's readers, without a bytecode cache in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check import read_run, read_table  # noqa: E402

GROUP_OF_BUS = {"addr_in": "address", "waddr_in": "address", "raddr_in": "address",
                "wd_in": "data", "wdata_in": "data", "wmask_in": "mask"}
PORT_OF_BUS = {"addr_in": "clk", "wd_in": "clk", "waddr_in": "wclk", "wdata_in": "wclk", "wmask_in": "wclk",
               "raddr_in": "rclk"}


def rst_table(header, rows, title=None):
    """A reStructuredText simple table, numbers right-aligned."""
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    numeric = [all(re.fullmatch(r"[-+0-9.,%]+", row[i] or "0") for row in cells[1:]) for i in range(len(header))]

    def line(row):
        return "  ".join(value.rjust(width) if numeric[i] else value.ljust(width)
                         for i, (value, width) in enumerate(zip(row, widths))).rstrip()

    text = []
    if title:
        text += [title, "-" * len(title), ""]
    text += [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]
    return "\n".join(text)


def read_liberty(path):
    """Energies, pin capacitances, leakage and voltage of one SRAM view."""
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    view = {"clock": {}, "input": {}, "capacitance": {}}
    stack = []
    for line in text.splitlines():
        line = line.strip()
        header = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if header:
            stack.append([header.group(1), header.group(2).strip().strip('"'), {}])
            if header.group(1) == "library":
                view["name"] = header.group(2).strip()
            continue
        values = re.match(r'values\s*\(\s*"([^"]*)"\s*\)', line)
        if values and len(stack) >= 3 and stack[-1][0] in ("rise_power", "fall_power"):
            pin_group = next(group for group in reversed(stack) if group[0] in ("pin", "bus"))
            energies = {float(value) for value in values.group(1).split(",")}
            kind = "clock" if pin_group[2].get("clock") == "true" else "input"
            view[kind].setdefault(pin_group[1], {}).setdefault(stack[-1][0], set()).update(energies)
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if attribute and stack:
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
            if stack[-1][0] in ("pin", "bus") and attribute.group(1) == "capacitance":
                view["capacitance"][stack[-1][1]] = float(attribute.group(2))
            if attribute.group(1) in ("cell_leakage_power", "nom_voltage", "leakage_power_unit"):
                view[attribute.group(1)] = attribute.group(2).strip()
        if line.startswith("capacitive_load_unit"):
            view["capacitive_load_unit"] = line
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    return view


def read_instances(path):
    """[(instance, cell, internal, switching, leakage, total)] in watts."""
    with open(path) as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"measure: unexpected columns in {path}: {header}")
        return [(row[0], row[1], *map(float, row[2:6])) for row in reader]


def read_net_capacitance(path, macros):
    """{(macro, bus pin): [net capacitance in pF]} of the nets that reach SRAM input buses, and the
    number of those nets that reach more than one SRAM port."""
    names = {}
    found = collections.defaultdict(list)
    shared = 0
    net_cap = None
    pins = []

    def close():
        nonlocal shared
        if net_cap is None:
            return
        ports = {(macro, PORT_OF_BUS[bus]) for macro, bus in pins}
        shared += len(ports) > 1
        for macro, bus in pins:
            found[(macro, bus)].append(net_cap)

    with open(path) as file:
        in_map = False
        for line in file:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(maxsplit=1)
                names[key] = name.strip().replace("\\", "")
                continue
            if line.startswith("*D_NET"):
                in_map = False
                close()
                net_cap = float(line.split()[2])
                pins = []
            elif line.startswith("*I ") and net_cap is not None:
                reference = line.split()[1]
                instance, pin = reference.rsplit(":", 1)
                instance = names.get(instance, instance)
                bus = re.sub(r"\[\d+\]$", "", pin.replace("\\", ""))
                if instance in macros and bus in GROUP_OF_BUS:
                    pins.append((instance, bus))
        close()
    return found, shared


def milliwatts(energy_pj, time_ns):
    return energy_pj / time_ns


def main():
    table_path, run_path, signoff, limits_path = sys.argv[1:5]
    table = read_table(table_path)
    counts, problems = read_run(run_path)
    if problems:
        sys.exit("measure: " + "; ".join(problems))
    missing = [f"{instance}/{pin}" for instance, pin, clock, _, _ in table if (instance, pin, clock) not in counts]
    if missing:
        sys.exit(f"measure: no count for {', '.join(missing)}")

    with open(os.path.join(signoff, "report.json")) as file:
        figures = json.load(file)["figures"]
    with open(limits_path, "rb") as file:
        fixed_mw = tomllib.load(file)["power"]["macro_mw"]
    instances = read_instances(os.path.join(signoff, "power", "instances.tsv"))
    views = {}
    for path in sorted(glob.glob(os.path.join(signoff, "power", "macro*.lib"))):
        view = read_liberty(path)
        views[view["name"]] = view
    workload_ns = figures["workload_ns"]
    macros = {name: cell for name, cell, *_ in instances if cell in views}
    if len(macros) != len({instance for instance, *_ in table}):
        sys.exit(f"measure: {len(macros)} SRAM instances in instances.tsv, "
                 f"{len({instance for instance, *_ in table})} in {table_path}")

    # The run's window must be the sign-off's
    dsp_edges = next(count["edges"] for key, count in counts.items() if key[2] == "clk_dsp")
    if abs(dsp_edges * figures["period_clk_dsp_ns"] - workload_ns) > figures["period_clk_dsp_ns"]:
        sys.exit(f"measure: {dsp_edges} clk_dsp edges do not span the sign-off's {workload_ns} ns")

    out = []
    out.append(f"Workload: {workload_ns} ns, {dsp_edges} clk_dsp edges, counted from {run_path}.\n")

    # Energy in the SRAM views
    rows = []
    for name, view in sorted(views.items()):
        clock = sorted({f"{pin} {min(e['rise_power'])}/{min(e['fall_power'])}" for pin, e in view["clock"].items()})
        clock_energies = {value for e in view["clock"].values() for kind in e.values() for value in kind}
        input_energies = {value for e in view["input"].values() for kind in e.values() for value in kind}
        rows.append([name, ", ".join(sorted(view["clock"])), "/".join(f"{v:g}" for v in sorted(clock_energies)),
                     len(view["input"]), "/".join(f"{v:g}" for v in sorted(input_energies)),
                     view["cell_leakage_power"], view["nom_voltage"]])
        if len(clock_energies) != 1 or len(input_energies) != 1:
            sys.exit(f"measure: {name} has more than one clock or input energy: {clock}")
    energy_clock = rows[0][2]
    energy_input = rows[0][4]
    if any(row[2] != energy_clock or row[4] != energy_input for row in rows):
        sys.exit("measure: the SRAM views differ in their energies")
    energy_clock = float(energy_clock)
    energy_input = float(energy_input)
    voltage = float(rows[0][6])
    out.append(rst_table(["view", "clock pins", "pJ per clock edge", "input pins", "pJ per input transition",
                          "leakage (uW)", "V"], rows, "Energy in the SRAM views"))
    out.append(f"Energies are in pF x V^2 = pJ (capacitive_load_unit 1 pF, voltage_unit 1 V); rise_power and "
               f"fall_power are equal, so a clock cycle at a pin costs 2 x {energy_clock} pJ.\n")

    # Duty, and the clock power of the edges without an access
    rows = []
    idle_mw = {}
    for instance, pin, clock, gated, enable in table:
        count = counts[(instance, pin, clock)]
        idle = count["edges"] - count["accesses"]
        idle_mw[(instance, pin)] = milliwatts(2 * idle * energy_clock, workload_ns)
        rows.append([instance, pin, clock, "yes" if gated else "no", count["edges"], count["accesses"],
                     f"{100 * count['accesses'] / count['edges']:.1f}", idle, f"{idle_mw[(instance, pin)]:.3f}"])
    saving = sum(idle_mw.values())
    rows.append(["total", "", "", "", "", "", "", "", f"{saving:.3f}"])
    out.append(rst_table(["instance", "pin", "clock", "gated in 2.0", "edges", "accesses", "duty (%)",
                          "edges without access", "their clock power (mW)"], rows, "Duty of each SRAM port"))

    # The views' figures against the instance figures
    rows = []
    power = {name: (cell, internal, switching, leakage, total)
             for name, cell, internal, switching, leakage, total in instances if name in macros}
    for instance in sorted(macros):
        ports = [(pin, clock) for name, pin, clock, _, _ in table if name == instance]
        clock_pj = sum(2 * counts[(instance, pin, clock)]["pin_edges"] * energy_clock for pin, clock in ports)
        single = sum(counts[(instance, pin, clock)]["enable_toggles"] for pin, clock in ports)
        single += sum(counts[(instance, pin, clock)]["control_access"] + counts[(instance, pin, clock)]["control_idle"]
                      for pin, clock in ports)
        bus = sum(counts[(instance, pin, clock)][f"{group}_{kind}"] for pin, clock in ports
                  for group in ("address", "data", "mask") for kind in ("access", "idle"))
        predicted = milliwatts(clock_pj + single * energy_input, workload_ns)
        internal = power[instance][1] * 1e3
        rows.append([instance, f"{internal:.4f}", f"{predicted:.4f}", f"{(internal - predicted) * 1e3:+.2f}",
                     single, bus, f"{milliwatts(bus * energy_input, workload_ns) * 1e3:.1f}"])
    out.append(rst_table(["instance", "internal (mW)", "clock edges and single-bit pins (mW)", "difference (uW)",
                          "single-bit transitions", "bus-pin transitions", "bus pins at the view's energy (uW)"],
                         rows, "The views' energies against the instance figures"))

    # Power by group
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0])
    units = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0]))
    for name, cell, internal, switching, leakage, total in instances:
        group = group_of(name, cell, views)
        groups[group][0] += total * 1e3
        groups[group][1] += leakage * 1e3
        groups[group][2] += 1
        if group in ("registers", "clock network"):
            entry = units[group][unit_of(name, cell)]
            entry[0] += 1
            entry[1] += internal * 1e3
            entry[2] += switching * 1e3
            entry[3] += total * 1e3
    fixed = sum(fixed_mw[cell] for cell in macros.values())
    rows = [
        ["SRAM, the views' power", "", groups["SRAM"][2], f"{groups['SRAM'][0]:.3f}", f"{groups['SRAM'][1]:.3f}"],
        ["SRAM, power.macro_mw", "", len(macros), f"{fixed:.3f}", ""],
        ["SRAM, together", f"{figures['macro_power_mw']:.3f}", "", f"{groups['SRAM'][0] + fixed:.3f}", ""],
        ["clock network", f"{figures['clock_power_mw']:.3f}", groups["clock network"][2],
         f"{groups['clock network'][0]:.3f}", f"{groups['clock network'][1]:.3f}"],
        ["registers", f"{figures['sequential_power_mw']:.3f}", groups["registers"][2],
         f"{groups['registers'][0]:.3f}", f"{groups['registers'][1]:.3f}"],
        ["logic", f"{figures['combinational_power_mw']:.3f}", groups["logic"][2],
         f"{groups['logic'][0]:.3f}", f"{groups['logic'][1]:.3f}"],
        ["total", f"{figures['power_mw']:.3f}", len(instances),
         f"{sum(group[0] for group in groups.values()) + fixed:.3f}",
         f"{sum(group[1] for group in groups.values()):.3f}"],
    ]
    out.append(rst_table(["group", "report.json (mW)", "instances", "instances.tsv (mW)", "of which leakage (mW)"],
                         rows, "Power by group"))
    out.append(f"report.json also gives leakage {figures['leakage_power_mw']:.3f} mW, internal "
               f"{figures['internal_power_mw']:.3f} mW and switching {figures['switching_power_mw']:.3f} mW. "
               f"Clock network, registers and logic are told apart here by cell and instance name.\n")

    # Power by SRAM instance
    rows = []
    for instance in sorted(macros):
        cell, internal, switching, leakage, total = power[instance]
        rows.append([instance, cell, f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", f"{leakage * 1e3:.3f}",
                     f"{total * 1e3:.3f}", f"{total * 1e3 + fixed_mw[cell]:.3f}"])
    rows.append(["total", "", "", "", "", f"{groups['SRAM'][0]:.3f}", f"{groups['SRAM'][0] + fixed:.3f}"])
    out.append(rst_table(["instance", "view", "internal (mW)", "switching (mW)", "leakage (mW)", "view total (mW)",
                          "with power.macro_mw (mW)"], rows, "Power by SRAM instance"))

    # Ideal
    ideal = figures["power_mw"] - saving
    out.append(rst_table(["figure", "mW"], [
        ["1.2 at the workload", f"{figures['power_mw']:.3f}"],
        ["clock power of SRAM edges without an access", f"{saving:.3f}"],
        ["ideal", f"{ideal:.3f}"],
        ["ideal plus 3 mW", f"{ideal + 3:.3f}"],
    ], "Ideal"))

    # Idle-cycle toggles at SRAM inputs
    capacitance, shared = read_net_capacitance(os.path.join(signoff, "parasitics", "TT.spef"), macros)
    rows = []
    totals = [0, 0, 0.0, 0.0]
    for instance, pin, clock, gated, enable in table:
        if not gated:
            continue
        count = counts[(instance, pin, clock)]
        view = views[macros[instance]]
        buses = [bus for bus, port in PORT_OF_BUS.items() if port == pin and bus in view["capacitance"]]
        idle = {group: count[f"{group}_idle"] for group in ("address", "data", "mask", "control")}
        toggles = sum(idle.values())
        # Each bus bit's net, with the SRAM pin's own load
        net_pf = []
        for bus in buses:
            net_pf += [cap + view["capacitance"][bus] for cap in capacitance.get((instance, bus), [])]
        mean_pf = sum(net_pf) / len(net_pf) if net_pf else 0.0
        view_mw = milliwatts(toggles * energy_input, workload_ns)
        switching_mw = milliwatts(toggles * 0.5 * mean_pf * voltage ** 2, workload_ns)
        totals = [totals[0] + toggles, totals[1] + count["address_access"] + count["data_access"]
                  + count["mask_access"] + count["control_access"] + toggles, totals[2] + view_mw,
                  totals[3] + switching_mw]
        rows.append([instance, pin, idle["address"], idle["data"], idle["mask"], idle["control"], toggles,
                     f"{mean_pf * 1e3:.1f}", f"{view_mw * 1e3:.1f}", f"{switching_mw * 1e3:.1f}"])
    rows.append(["total", "", "", "", "", "", totals[0], "", f"{totals[2] * 1e3:.1f}", f"{totals[3] * 1e3:.1f}"])
    out.append(rst_table(["instance", "port", "address", "data", "mask", "we_in", "idle toggles",
                          "mean net (fF)", "at the view's energy (uW)", "net switching (uW)"], rows,
                         "Input toggles on cycles without an access"))
    out.append(f"Of {totals[1]} input toggles at the gated ports, {totals[0]} fall on cycles without an access. "
               f"Net switching is 1/2 C V^2 at {voltage} V per toggle with C the net's extracted capacitance "
               f"plus the SRAM pin (other loads on the net left out); {shared} of the nets reach more than one "
               f"SRAM port and count at each.\n")

    # Registers and clock by unit
    for group, title in (("registers", "Registers by unit"), ("clock network", "Clock network by unit or tree part")):
        rows = [[unit, entry[0], f"{entry[1]:.3f}", f"{entry[2]:.3f}", f"{entry[3]:.3f}"]
                for unit, entry in sorted(units[group].items(), key=lambda item: -item[1][3])]
        rows.append(["total", sum(entry[0] for entry in units[group].values()), "", "",
                     f"{sum(entry[3] for entry in units[group].values()):.3f}"])
        out.append(rst_table(["unit" if group == "registers" else "unit or part", "cells", "internal (mW)",
                              "switching (mW)", "total (mW)"], rows, title))
    print("\n".join(out))


def group_of(name, cell, views):
    if cell in views:
        return "SRAM"
    if cell.startswith("ICG") or re.match(r"(clkbuf|clkload|clkdelay|delaybuf)", name):
        return "clock network"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return "registers"
    return "logic"


def unit_of(name, cell):
    """The unit that an instance's name gives, or the part of the clock tree."""
    if name.startswith("spare_"):
        return "spare flops"
    if name.startswith("u_"):
        unit = name.split(".")[0]
        return "reset synchronizers" if "_reset" in unit else unit
    gated = re.search(r"_(u_\w+)\.", name)
    if gated:
        return f"{gated.group(1)} (gated-clock tree)"
    clock = re.search(r"(clk_dsp|clk_half|clk_rx|clk_apb)", name)
    clock = clock.group(1) if clock else "any clock"
    if name.startswith("clkbuf_leaf_"):
        return f"register leaves, {clock} (not by unit)"
    if name.startswith("clkbuf_sram_"):
        return f"SRAM leaves, {clock}"
    if name.startswith("clkload"):
        return "tree load cells (not by clock)"
    return f"tree above the leaves, {clock}"


if __name__ == "__main__":
    main()
