# A copy of a view with one deliberate error, for the read-back checks to miss on
import re
import sys

kind, source, destination = sys.argv[1:4]
with open(source) as file:
    text = file.read()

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
else:
    sys.exit(f"damage_view: no damage for {kind}")

with open(destination, "w") as file:
    file.write(damaged)
