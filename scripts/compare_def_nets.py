"""Compare the signal wiring of two DEF files net by net.

Usage: compare_def_nets.py BEFORE.def AFTER.def [TOUCHED.txt]

Reads the NETS section of each DEF and compares, for every net, its
connections and its routing statements (the text after + ROUTED, with the
spacing made even). TOUCHED.txt lists the nets that an ECO meant to change,
one name a line; the nets whose wiring changed are then split into touched
and untouched ones. For each changed net it gives how many of its routing segments (the
statements between NEW) are the same in both, as a measure of the wires
kept; a segment that was only split or merged counts as not kept. The last
line gives the counts. It fails (exit 1) where
a DEF has no NETS section or a net statement that it cannot read, and exit 0
means only that the comparison ran: the figures are the result.
"""

import re
import sys


def read_nets(path):
    """Returns {net: (connections, routing)} of the DEF's NETS section."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if match is None:
        raise SystemExit(f"compare_def_nets: {path} has no NETS section")
    count = int(match.group(1))
    nets = {}
    for statement in match.group(2).split(";\n"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"-\s+(\S+)\s*(.*)$", statement, re.S)
        if head is None:
            raise SystemExit(f"compare_def_nets: {path}: unread statement: {statement[:80]}")
        name, rest = head.group(1), head.group(2)
        parts = re.split(r"\+\s*ROUTED", rest, maxsplit=1)
        connections = " ".join(re.findall(r"\(\s*[^)]*\)", parts[0].split("+")[0]))
        connections = " ".join(sorted(re.sub(r"\s+", " ", c) for c in connections.split(") ") if c))
        routing = re.sub(r"\s+", " ", parts[1]).strip() if len(parts) > 1 else ""
        # Routing statements in a set: the writer's order of segments may change
        segments = sorted(s.strip() for s in re.split(r"\bNEW\b", routing) if s.strip())
        nets[name] = (connections, tuple(segments))
    if len(nets) != count:
        raise SystemExit(f"compare_def_nets: {path} declares {count} nets and holds {len(nets)}")
    return nets


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    before = read_nets(sys.argv[1])
    after = read_nets(sys.argv[2])
    touched = set()
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as handle:
            touched = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(n for n in set(before) & set(after) if before[n] != after[n])
    rewired = [n for n in changed if before[n][0] != after[n][0]]
    untouched = [n for n in changed if n not in touched]
    for name in added:
        print(f"added {name}")
    for name in removed:
        print(f"removed {name}")
    old_segments = kept_segments = 0
    for name in changed:
        kind = "touched" if name in touched else "untouched"
        what = "connections and wires" if name in rewired else "wires"
        old = set(before[name][1])
        kept = len(old & set(after[name][1]))
        old_segments += len(old)
        kept_segments += kept
        print(f"changed {kind} {name}: {what}, {kept} of {len(old)} segments kept, {len(after[name][1])} after")
    print(f"nets before {len(before)}, after {len(after)}; added {len(added)}, removed {len(removed)}; "
          f"wiring changed {len(changed)} ({len(changed) - len(untouched)} touched, {len(untouched)} untouched); "
          f"segments of the changed nets kept {kept_segments} of {old_segments}")


if __name__ == "__main__":
    main()
