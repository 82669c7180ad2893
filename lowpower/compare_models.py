# Port arcs of two timing models of the block, side by side
import re
import sys
from collections import defaultdict

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def arcs(path):
    """{(port, related pin, timing type, table): first value} of a Liberty model."""
    found = {}
    pin = related = kind = None
    for line in open(path):
        line = line.strip()
        if match := re.match(r'pin\("?([^")]+)"?\)', line):
            pin = match.group(1)
        elif match := re.match(r'related_pin : "([^"]+)";', line):
            related = match.group(1)
        elif match := re.match(r"timing_type : (\w+);", line):
            kind = match.group(1)
        elif match := re.match(r"(\w+)\((\w+)\) \{", line):
            table = match.group(1) if match.group(1) in TABLES else None
        elif (match := re.match(r'values\("([-\d.]+)', line)) and table:
            found[(pin, related, kind, table)] = float(match.group(1))
            table = None
    if not found:
        sys.exit(f"MODELS ERROR: no timing arcs in {path}")
    return found


old_path, new_path = sys.argv[1:3]
old, new = arcs(old_path), arcs(new_path)
if set(old) != set(new):
    for key in sorted(set(old) ^ set(new)):
        print(f"only in {'the old' if key in old else 'the new'} model: {' '.join(key)}")
    sys.exit(1)

# Largest change of each port group (a bus counts once) and arc kind
groups = defaultdict(lambda: (0.0, None))
for key in old:
    port, related, kind, table = key
    change = new[key] - old[key]
    group = (re.sub(r"\[\d+\]$", "", port), related, kind)
    if abs(change) >= abs(groups[group][0]):
        groups[group] = (change, key)
print(f"{'port':16} {'related':10} {'type':14} {'largest change (ps)':>20}  at")
for (port, related, kind), (change, key) in sorted(groups.items(), key=lambda item: -abs(item[1][0])):
    print(f"{port:16} {related:10} {kind:14} {change:20.1f}  {key[0]} {key[3]}")
