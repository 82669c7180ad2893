# Port timing of a Liberty model against flat timing of the same block, corner and constraints
import csv
import sys

prefix_flat, prefix_model, name = sys.argv[1:4]

# The model's input checks carry the block's derates, so setup and hold at
# the inputs are compared with the constraints' derates in both sessions.
# They are scalars, exact at the zero input slew that both sessions use, and
# written to 1e-5 ps. Clock-to-output is nominal in the model and derated by
# the reader, so it is compared without derates in both sessions, and again
# with them to show that the derate is counted once. It is looked up in a
# table over the output load, between the points 5.76 and 11.52 fF at the
# constraints' 10 fF, and the writer folds the wire to the port into that
# table and into the pin's capacitance, so the lookup between two points
# differs from flat timing by a share of the delay. The bound for it is 1%
# of the delay, the bar that the sign-off command sets for Liberty figures
# between two builds; at SS that is about 3.5 ps. The longest
# clock-to-output comes from the model, the shortest from its early twin.
# A reset is judged like a clocked input: its slack under its own bound,
# which ignores the clock latency, with derates at its checks inside the
# block, and its arrival at the outputs that it reaches like clock-to-output.
CHECK_TOLERANCE_PS = 0.01
DELAY_TOLERANCE = 0.01


def read(file):
    with open(file) as table:
        return {(row["port"], row["side"], row["from_clock"], row["to_clock"]): row
                for row in csv.DictReader(table, delimiter="\t")}


def label(key):
    port, side, start, end = key
    return f"{port} {side} {start}->{end}"


flat = {"derated": read(f"{prefix_flat}_ocv.tsv"), "nominal": read(f"{prefix_flat}_nominal.tsv")}
model = {"derated": read(f"{prefix_model}_ocv.tsv"), "nominal": read(f"{prefix_model}_nominal.tsv")}
# Misses by group, so that a few of each kind are printed
misses = {}


def miss(group, text):
    misses.setdefault(group, []).append(text)


for timing in ("derated", "nominal"):
    for key in sorted(flat[timing].keys() - model[timing].keys()):
        miss("paths", f"{label(key)}: flat path, none through the model ({timing})")
    for key in sorted(model[timing].keys() - flat[timing].keys()):
        miss("paths", f"{label(key)}: path through the model, none in flat timing ({timing})")

judged = {"setup and hold with derates": [], "reset bounds with derates": [],
          "clock-to-output": [], "shortest clock-to-output": [], "reset to output": [],
          "clock-to-output with derates": [], "shortest clock-to-output with derates": [],
          "reset to output with derates": []}
reported = {"setup derate in the model": [], "hold derate in the model": [], "reset derate in the model": []}


def compare_slack(group, timing, key):
    difference = float(model[timing][key]["slack_ps"]) - float(flat[timing][key]["slack_ps"])
    judged[group].append((difference, key))
    if abs(difference) > CHECK_TOLERANCE_PS:
        miss(group, f"{label(key)}: slack {model[timing][key]['slack_ps']} ps in the model, "
                      f"{flat[timing][key]['slack_ps']} ps flat ({timing})")


def compare_arrival(group, timing, key):
    flat_arrival = float(flat[timing][key]["arrival_ps"])
    difference = float(model[timing][key]["arrival_ps"]) - flat_arrival
    judged[group].append((float(model[timing][key]["slack_ps"]) - float(flat[timing][key]["slack_ps"]), key))
    if abs(difference) > DELAY_TOLERANCE * flat_arrival:
        miss(group, f"{label(key)}: arrival {model[timing][key]['arrival_ps']} ps in the model, "
                      f"{flat_arrival:.3f} ps flat ({timing})")


# Judged: setup and hold at clocked inputs and the resets' bounds with
# derates, and the longest and shortest clock-to-output and reset to output
# without and with them
for key in sorted(flat["derated"].keys() & model["derated"].keys()):
    port, side, start, end = key
    direction = flat["derated"][key]["direction"]
    if direction == "input" and start == "-" and end == "-":
        compare_slack("reset bounds with derates", "derated", key)
    elif direction == "input" and start == "-":
        compare_arrival("reset to output with derates", "derated", key)
    elif direction == "input":
        compare_slack("setup and hold with derates", "derated", key)
    else:
        compare_arrival("clock-to-output with derates" if side == "max" else "shortest clock-to-output with derates",
                        "derated", key)
for key in sorted(flat["nominal"].keys() & model["nominal"].keys()):
    port, side, start, end = key
    direction = flat["nominal"][key]["direction"]
    difference = float(flat["nominal"][key]["slack_ps"]) - float(model["nominal"][key]["slack_ps"])
    if direction == "input" and start == "-" and end == "-":
        reported["reset derate in the model"].append((difference, key))
    elif direction == "input" and start == "-":
        compare_arrival("reset to output", "nominal", key)
    elif direction == "input":
        reported["setup derate in the model" if side == "max" else "hold derate in the model"].append((difference, key))
    else:
        compare_arrival("clock-to-output" if side == "max" else "shortest clock-to-output", "nominal", key)


def largest(entries, what="slack difference"):
    if not entries:
        return "none"
    difference, key = max(entries, key=lambda entry: abs(entry[0]))
    return f"{len(entries)} paths, largest {what} {difference:+.3f} ps at {label(key)}"


for group, entries in judged.items():
    print(f"{name}: {group}: {largest(entries)}")

# Reported only: what the derates add to the model's input checks (flat
# slack without derates less the model's)
for group, entries in reported.items():
    print(f"{name}: not judged, {group}: {largest(entries, 'derate')}")

for lines in misses.values():
    for line in lines[:10]:
        print(line)
if misses:
    print(f"MISS {name}: {sum(len(lines) for lines in misses.values())} port paths differ or are missing")
    sys.exit(1)
print(f"PASS {name}: {len(judged['setup and hold with derates'])} setup and hold paths and "
      f"{len(judged['reset bounds with derates'])} reset bounds with derates within {CHECK_TOLERANCE_PS} ps, "
      f"{len(judged['clock-to-output'])} longest and {len(judged['shortest clock-to-output'])} shortest "
      f"clock-to-output and {len(judged['reset to output'])} reset to output paths within {DELAY_TOLERANCE:.0%}, "
      f"without and with derates")
