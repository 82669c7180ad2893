# Saturated equalizer outputs of one bench run, each component and sign at least once
import re
import sys

COUNTS = ("re_high", "re_low", "im_high", "im_low")
LINE = re.compile(r"SATURATION (?P<path>\S+) samples=(?P<samples>\d+) "
                  + " ".join(f"{name}=(?P<{name}>\\d+)" for name in COUNTS) + "$")


def main():
    log = sys.argv[1]
    counts = {}
    problems = []
    passed = finished = False
    with open(log, errors="replace") as file:
        for line in file:
            line = line.rstrip("\n")
            if line.startswith("BENCH PASS"):
                passed = True
            if "Verilog $finish" in line:
                finished = True
            if not line.startswith("SATURATION"):
                continue
            match = LINE.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            counts[match.group("path")] = {name: int(match.group(name)) for name in ("samples",) + COUNTS}
    if not finished:
        problems.append("the simulation did not reach $finish")
    if not passed:
        problems.append("the bench did not print BENCH PASS")
    if len(counts) != 1:
        problems.append(f"{len(counts)} equalizers counted, not 1")

    misses = 0
    for path, count in counts.items():
        for name in COUNTS:
            ok = count[name] > 0
            misses += not ok
            print(f"{'PASS' if ok else 'MISS'} {path} {name}: {count[name]} of {count['samples']} samples")
    for problem in problems:
        print(f"MISS {problem}")
    print(f"saturation: {len(COUNTS) * len(counts) - misses} of {len(COUNTS) * len(counts)} counts above 0"
          + (f", {len(problems)} other failures" if problems else "") + f" ({log})")
    return 1 if misses or problems else 0


if __name__ == "__main__":
    sys.exit(main())
