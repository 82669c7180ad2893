# Port timing of a Liberty model against flat timing of the same block, corner and constraints
import csv
import sys

prefix_flat, prefix_model, name = sys.argv[1:4]

# Setup and hold are scalars, exact at the zero input slew that both
# sessions use, and written to 1e-5 ps. Clock-to-output is looked up in a
# table over the output load, between the points 5.76 and 11.52 fF at the
# constraints' 10 fF, and the writer folds the wire to the port into that
# table and into the pin's capacitance, so the lookup between two points
# differs from flat timing by a share of the delay. The bound for it is 1%
# of the delay, the bar that the sign-off command sets for Liberty figures
# between two builds; at SS that is about 3.5 ps. The longest
# clock-to-output comes from the model, the shortest from its early twin.
CHECK_TOLERANCE_PS = 0.01
DELAY_TOLERANCE = 0.01


def read(file):
    with open(file) as table:
        return {(row["port"], row["side"], row["from_clock"], row["to_clock"]): row
                for row in csv.DictReader(table, delimiter="\t")}


def label(key):
    port, side, start, end = key
    return f"{port} {side} {start}->{end}"


flat = read(f"{prefix_flat}_nominal.tsv")
model = read(f"{prefix_model}_nominal.tsv")
misses = []
for key in sorted(flat.keys() - model.keys()):
    misses.append(f"{label(key)}: flat path, none through the model")
for key in sorted(model.keys() - flat.keys()):
    misses.append(f"{label(key)}: path through the model, none in flat timing")

# Judged: setup and hold at clocked inputs, and the longest and shortest
# clock-to-output
judged = {"setup and hold": [], "clock-to-output": [], "shortest clock-to-output": []}
reported = {"unclocked inputs": []}
for key in sorted(flat.keys() & model.keys()):
    port, side, start, end = key
    difference = float(model[key]["slack_ps"]) - float(flat[key]["slack_ps"])
    if flat[key]["direction"] == "input" and start == "-":
        reported["unclocked inputs"].append((difference, key))
    elif flat[key]["direction"] == "input":
        judged["setup and hold"].append((difference, key))
        if abs(difference) > CHECK_TOLERANCE_PS:
            misses.append(f"{label(key)}: slack {model[key]['slack_ps']} ps in the model, {flat[key]['slack_ps']} ps flat")
    else:
        judged["clock-to-output" if side == "max" else "shortest clock-to-output"].append((difference, key))
        if abs(difference) > DELAY_TOLERANCE * float(flat[key]["arrival_ps"]):
            misses.append(f"{label(key)}: arrival {model[key]['arrival_ps']} ps in the model, "
                          f"{flat[key]['arrival_ps']} ps flat")


def largest(entries):
    if not entries:
        return "none"
    difference, key = max(entries, key=lambda entry: abs(entry[0]))
    return f"{len(entries)} paths, largest slack difference {difference:+.3f} ps at {label(key)}"


for group, entries in judged.items():
    print(f"{name}: {group}: {largest(entries)}")

# Reported only: what a single-table model without derates can't carry
for group, entries in reported.items():
    print(f"{name}: not judged, {group}: {largest(entries)}")
flat_ocv = read(f"{prefix_flat}_ocv.tsv")
model_ocv = read(f"{prefix_model}_ocv.tsv")
for side, check in (("max", "setup"), ("min", "hold")):
    gaps = [(float(model_ocv[key]["slack_ps"]) - float(flat_ocv[key]["slack_ps"]), key)
            for key in flat_ocv.keys() & model_ocv.keys()
            if key[1] == side and flat_ocv[key]["direction"] == "input" and key[2] != "-"]
    print(f"{name}: not judged, {check} with on-chip variation: {largest(gaps)}")

for line in misses[:40]:
    print(line)
if misses:
    print(f"MISS {name}: {len(misses)} port paths differ or are missing")
    sys.exit(1)
print(f"PASS {name}: {len(judged['setup and hold'])} setup and hold paths within {CHECK_TOLERANCE_PS} ps, "
      f"{len(judged['clock-to-output'])} longest and {len(judged['shortest clock-to-output'])} shortest "
      f"clock-to-output paths within {DELAY_TOLERANCE:.0%}")
