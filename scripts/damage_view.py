# A copy of a view with one deliberate error, for the read-back checks to miss on
import csv
import re
import sys

kind, source, destination = sys.argv[1:4]
with open(source) as file:
    text = file.read()


def map_values(text, change):
    """Calls change(pin, direction, related pin, timing type, table, values) at
    each values line of a Liberty model and puts back what it returns."""
    lines = []
    pin = direction = related = timing_type = table = ""
    for line in text.split("\n"):
        if match := re.fullmatch(r'    pin\("([^"]+)"\) \{', line):
            pin, direction, related, timing_type, table = match.group(1), "", "", "", ""
        elif match := re.fullmatch(r"      direction : ([a-z]+);", line):
            direction = match.group(1)
        elif line == "      timing() {":
            related = timing_type = table = ""
        elif match := re.fullmatch(r'        related_pin : "([^"]+)";', line):
            related = match.group(1)
        elif match := re.fullmatch(r"        timing_type : ([a-z_]+);", line):
            timing_type = match.group(1)
        elif match := re.match(r"        ([a-z_]+)\(", line):
            table = match.group(1)
        elif timing_type and (match := re.fullmatch(r'          values\("([^"]+)"\);', line)):
            values = change(pin, direction, related, timing_type, table, match.group(1))
            line = line[:match.start(1)] + values + line[match.end(1):]
        lines.append(line)
    return "\n".join(lines)


if kind == "model":
    # The first setup arc gets 5 ps more in both directions.
    match = re.search(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);'
                      r'\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);', text)
    pin = re.findall(r'pin\("([^"]+)"\)', text[:match.start()])[-1]
    damaged = (text[:match.start(1)] + f"{float(match.group(1)) + 5:.5f}" + text[match.end(1):match.start(2)]
               + f"{float(match.group(2)) + 5:.5f}" + text[match.end(2):])
    print(f"damage_view: setup of {pin} 5 ps longer")
elif kind == "abstract":
    # The first signal pin moves one micron along its edge.
    match = re.search(r"  PIN (\S+)\n    DIRECTION (?:INPUT|OUTPUT) ;.*?RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)", text, re.S)
    coordinates = [float(value) for value in match.group(2, 3, 4, 5)]
    along = 1 if coordinates[2] - coordinates[0] > coordinates[3] - coordinates[1] else 0
    moved = [value + 1 if index % 2 == along else value for index, value in enumerate(coordinates)]
    damaged = text[:match.start(2)] + " ".join(f"{value:g}" for value in moved) + text[match.end(5):]
    print(f"damage_view: pin {match.group(1)} moved by 1 um")
elif kind == "chains":
    # The tenth and eleventh flops of the first chain change places.
    lines = text.split("\n")
    first = next(index for index, line in enumerate(lines) if line.startswith("flop 10 "))
    tenth, eleventh = lines[first].split(), lines[first + 1].split()
    lines[first] = " ".join(tenth[:3] + eleventh[3:])
    lines[first + 1] = " ".join(eleventh[:3] + tenth[3:])
    damaged = "\n".join(lines)
    print("damage_view: flops 10 and 11 of the first chain swapped")
elif kind in ("nominal-setup", "nominal-hold"):
    # The model's setup or hold arcs go back to the writer's nominal values,
    # as listed in the table of derates that the view step wrote.
    timing_type = kind.split("-")[1] + "_rising"
    with open(sys.argv[4]) as table:
        nominal = {(row["port"], row["clock"], row["data"]): row["nominal_ps"]
                   for row in csv.DictReader(table, delimiter="\t") if row["timing_type"] == timing_type}
    restored = []

    def restore(pin, direction, related, arc_type, table, values):
        key = (pin, related, table[:4])
        if arc_type != timing_type or key not in nominal:
            return values
        restored.append(key)
        return nominal[key]

    damaged = map_values(text, restore)
    if not restored:
        sys.exit(f"damage_view: no {timing_type} arc found")
    print(f"damage_view: {len(restored)} {timing_type} tables back to nominal")
elif kind == "derated-output":
    # The clock-to-output delays get the constraints' late derate of 5%,
    # which the reader then applies a second time.
    scaled = []

    def derate(pin, direction, related, arc_type, table, values):
        if direction != "output" or arc_type != "rising_edge" or table not in ("cell_rise", "cell_fall"):
            return values
        scaled.append(pin)
        return ",".join(f"{float(value) * 1.05:.5f}" for value in values.split(","))

    damaged = map_values(text, derate)
    if not scaled:
        sys.exit("damage_view: no clock-to-output arc found")
    print(f"damage_view: {len(scaled)} clock-to-output tables 5% longer")
elif kind == "reset":
    # Every arc of the first reset in the table that the view step wrote
    # gets 5 ps less, in each clock and edge, so that its bound is eased.
    with open(sys.argv[4]) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit("damage_view: no reset arc in the table")
    reset = rows[0]["port"]
    eased = []

    def ease(pin, direction, related, arc_type, table, values):
        if pin != reset or direction != "input" or arc_type != "setup_rising":
            return values
        eased.append((related, table))
        return f"{float(values) - 5:.5f}"

    damaged = map_values(text, ease)
    if len(eased) != sum(row["port"] == reset for row in rows):
        sys.exit(f"damage_view: {len(eased)} tables of {reset} eased, the table lists "
                 f"{sum(row['port'] == reset for row in rows)}")
    print(f"damage_view: {len(eased)} tables of {reset} 5 ps shorter")
else:
    sys.exit(f"damage_view: no damage for {kind}")

with open(destination, "w") as file:
    file.write(damaged)
