#!/usr/bin/env python3
"""Setup and hold at the grade's periods, by unit and by cause, from grade28/measure.tcl: the 2.0 database
(measure) or the 2.1 layout against its own sign-off (closure)."""

import argparse
import hashlib
import json
import math
import re
import statistics
import sys
from pathlib import Path


class Unparsed(Exception):
    pass


# Sessions by name: mode, corner and constraints
SESSIONS = {
    "func-960-SS": ("func", "SS", "constraints/func.sdc"),
    "func-960-FF": ("func", "FF", "constraints/func.sdc"),
    "func-SS": ("func", "SS", "constraints/func_28g.sdc"),
    "func-FF": ("func", "FF", "constraints/func_28g.sdc"),
    "shift-SS": ("shift", "SS", "constraints/shift.sdc"),
    "shift-FF": ("shift", "FF", "constraints/shift.sdc"),
}

# The sign-off's 2.0 figures that each session must reproduce
CALIBRATION = [
    ("func-960-SS", "max", "setup_slack_func_SS_ns"),
    ("func-960-SS", "min", "hold_slack_func_SS_ns"),
    ("func-960-FF", "max", "setup_slack_func_FF_ns"),
    ("func-960-FF", "min", "hold_slack_func_FF_ns"),
    ("shift-SS", "max", "setup_slack_shift_SS_ns"),
    ("shift-SS", "min", "hold_slack_shift_SS_ns"),
    ("shift-FF", "max", "setup_slack_shift_FF_ns"),
    ("shift-FF", "min", "hold_slack_shift_FF_ns"),
]
CALIBRATION_LIMIT = 0.5

# The 2.1 layout: sessions at the grade's periods and its own sign-off's figures
CLOSURE_SESSIONS = ["func-SS", "func-FF", "shift-SS", "shift-FF"]
CLOSURE_CALIBRATION = [
    ("func-SS", "max", "setup_slack_func_SS_ns"),
    ("func-SS", "min", "hold_slack_func_SS_ns"),
    ("func-FF", "max", "setup_slack_func_FF_ns"),
    ("func-FF", "min", "hold_slack_func_FF_ns"),
    ("shift-SS", "max", "setup_slack_shift_SS_ns"),
    ("shift-SS", "min", "hold_slack_shift_SS_ns"),
    ("shift-FF", "max", "setup_slack_shift_FF_ns"),
    ("shift-FF", "min", "hold_slack_shift_FF_ns"),
]

PIN = re.compile(
    r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>-?\d+\.\d+)\s+)?(?P<slew>-?\d+\.\d+)\s+(?P<delay>-?\d+\.\d+)\s+"
    r"(?P<time>-?\d+\.\d+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^()\s]+)\)$")
LABEL = re.compile(
    r"^\s*(?:(?P<delay>-?\d+\.\d+)\s+)?(?P<time>-?\d+\.\d+)\s+(?:[\^v]\s+)?(?P<label>[a-z_].*?)\s*$")
LABELS = re.compile(
    r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)|"
    r"input external delay|output external delay|data arrival time|data required time|clock uncertainty|"
    r"clock reconvergence pessimism|library (setup|recovery) time|clock gating setup time|max_delay)$")
SLACK = re.compile(r"^\s*(?P<slack>-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
BUFFER = re.compile(r"^(BUF|INV|HB)")
CAUSES = ["ports", "crossing", "SRAM access", "clock skew", "launch fanout", "logic depth"]


def parse_report(file):
    """Each path of a report_checks -format full_clock_expanded report, with its text."""
    paths = []
    warnings = []
    kind = None
    kinds = []
    path = None
    lines = Path(file).read_text().split("\n")
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        where = f"{file}:{number}"
        if line.startswith("Startpoint: "):
            if path is not None:
                raise Unparsed(f"{where}: a path starts before the last one ended")
            name, described = header(line, lines, number)
            path = {"start": name, "start_kind": described, "lines": [], "where": where, "text": [line], "kind": kind}
            if not line.rstrip().endswith(")"):
                path["text"].append(lines[number])
                number += 1
            continue
        if path is None:
            if line.startswith("# kind "):
                kind = line[len("# kind "):]
                kinds.append(kind)
            elif line.startswith("[WARNING STA-"):
                warnings.append(line.strip())
            elif line.strip() and not line.startswith("No paths found"):
                raise Unparsed(f"{where}: line outside a path: {line}")
            continue
        path["text"].append(line)
        if line.startswith("Endpoint: "):
            path["end"], path["end_kind"] = header(line, lines, number)
            if not line.rstrip().endswith(")"):
                path["text"].append(lines[number])
                number += 1
        elif line.startswith("Path Group: "):
            path["group"] = line[len("Path Group: "):]
        elif line.startswith("Path Type: "):
            path["type"] = line[len("Path Type: "):]
        elif not line.strip() or re.match(r"^-+$", line) or re.match(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", line):
            continue
        elif (match := SLACK.match(line)):
            path["slack"] = float(match["slack"])
            paths.append(path)
            path = None
        elif (match := PIN.match(line)):
            entry = {key: match[key] for key in ("pin", "cell", "edge")}
            for key in ("slew", "delay", "time", "cap"):
                entry[key] = float(match[key]) if match[key] is not None else None
            entry["fanout"] = int(match["fanout"]) if match["fanout"] is not None else None
            path["lines"].append(entry)
        elif (match := LABEL.match(line)) and LABELS.match(match["label"]):
            path["lines"].append({"label": match["label"], "time": float(match["time"]),
                                  "delay": float(match["delay"]) if match["delay"] is not None else None})
        else:
            raise Unparsed(f"{where}: line not understood: {line}")
    if path is not None:
        raise Unparsed(f"{file}: the last path has no slack line")
    return paths, warnings, kinds


def header(line, lines, number):
    """The name on a Startpoint or Endpoint line and its description, on that line or the next."""
    match = re.match(r"^(?:Startpoint|Endpoint): (\S+)(?: (\(.*\)))?$", line.rstrip())
    if not match:
        raise Unparsed(f"line {number} not understood: {line}")
    if match[2]:
        return match[1], match[2]
    if number >= len(lines) or not re.match(r"^\s+\(.*\)$", lines[number]):
        raise Unparsed(f"line {number + 1} is not the description of {match[1]}")
    return match[1], lines[number].strip()


def clocked_by(kind):
    match = re.search(r"clocked by (\S+?)\)?$", kind)
    return match[1] if match else "none"


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit_of(name, is_port):
    if is_port:
        return "ports"
    return name.split(".", 1)[0] if "." in name else "top"


def register(name):
    """A register's name without bit indices and cell suffix."""
    return re.sub(r"\$_.*$", "", re.sub(r"\[\d+\]", "[]", instance(name)))


def edge_time(entries):
    times = [entry["time"] for entry in entries if "label" in entry and re.match(r"^clock \S+ \(\w+ edge\)$", entry["label"])]
    return times[0] if times else None


def describe(path):
    """Numbers of one setup path: start, stages, delays, launch fanout and clock skew."""
    lines = path["lines"]
    labels = [index for index, entry in enumerate(lines) if "label" in entry]
    arrival_at = [index for index in labels if lines[index]["label"] == "data arrival time"]
    required_at = [index for index in labels if lines[index]["label"] == "data required time"]
    if len(arrival_at) != 2 or len(required_at) != 2 or not arrival_at[0] < required_at[0] or "end" not in path:
        raise Unparsed(f"{path['where']}: path without its arrival and required times")
    source = lines[:arrival_at[0]]
    target = lines[arrival_at[0] + 1:required_at[0]]

    # Launch: the start's clock pin and output, or the input port behind its reference pin
    start_port = "input port" in path["start_kind"]
    end_port = "output port" in path["end_kind"]
    start_pins = [index for index, entry in enumerate(source) if "pin" in entry
                  and (entry["pin"] == path["start"] if start_port else instance(entry["pin"]) == path["start"])]
    if start_port:
        if len(start_pins) != 1:
            raise Unparsed(f"{path['where']}: input port {path['start']} not found once")
        launch_out = start_pins[0]
        reference = [entry for entry in source[:launch_out] if "pin" in entry]
        launch_pin = reference[-1] if reference else None
        external = [entry for entry in source[:launch_out] if entry.get("label") == "input external delay"]
    else:
        if len(start_pins) != 2:
            raise Unparsed(f"{path['where']}: start {path['start']} without its clock pin and output")
        launch_pin = source[start_pins[0]]
        launch_out = start_pins[1]
    launch_edge = edge_time(source)
    launch_time = launch_pin["time"] if launch_pin is not None else (launch_edge or 0.0)
    if start_port and external:
        launch_time = external[0]["time"]
    launch_arrival = launch_pin["time"] - launch_edge if launch_pin is not None and launch_edge is not None else None

    # Launch stage: through the buffers and inverters that follow the launching pin
    data = [entry for entry in source[launch_out + 1:] if "pin" in entry]
    outputs = [entry for entry in data if entry["fanout"] is not None]
    first_fanout = source[launch_out]["fanout"] or 0
    fanouts = [first_fanout]
    stage_end = None
    for entry in data:
        if entry["fanout"] is None:
            stage_end = entry
            if not BUFFER.match(entry["cell"]):
                break
        else:
            fanouts.append(entry["fanout"])
    arrival = lines[arrival_at[0]]["time"]
    launch_stage = (stage_end["time"] if stage_end is not None else arrival) - launch_time

    # Capture: the end's clock pin, or the reference pin of its output delay
    capture_edge = edge_time(target)
    target_pins = [entry for entry in target if "pin" in entry]
    capture_arrival = None
    if capture_edge is not None and target_pins:
        capture_arrival = target_pins[-1]["time"] - capture_edge
    values = {entry["label"]: entry["delay"] for entry in target if "label" in entry}
    setup = next((values[label] for label in ("library setup time", "library recovery time", "clock gating setup time")
                  if label in values), 0.0)

    launch_cell = launch_pin["cell"] if launch_pin is not None and not start_port else ""
    end_cell = target_pins[-1]["cell"] if target_pins and not end_port else ""
    launch_clock = clocked_by(path["start_kind"])
    capture_clock = clocked_by(path["end_kind"])
    row = {
        "endpoint": path["end"],
        "startpoint": path["start"],
        "unit": unit_of(path["end"], end_port),
        "slack": path["slack"],
        "launch_clock": launch_clock,
        "capture_clock": capture_clock,
        "start_type": "port" if start_port else "SRAM" if launch_cell.startswith("fake") else "flop",
        "end_type": "port" if end_port else "SRAM" if end_cell.startswith("fake") else "gate" if end_cell.startswith("ICG") else "flop",
        "stages": len(outputs),
        "buffers": sum(1 for entry in outputs if BUFFER.match(entry["cell"])),
        "slvt": sum(1 for entry in outputs if entry["cell"].endswith("_SL")),
        "launch_stage": launch_stage,
        "data_delay": arrival - launch_time,
        "wire_delay": sum(entry["delay"] for entry in data if entry["fanout"] is None),
        "first_fanout": first_fanout,
        "launch_fanout": max(fanouts),
        "launch_arrival": launch_arrival,
        "capture_arrival": capture_arrival,
        "skew": capture_arrival - launch_arrival if capture_arrival is not None and launch_arrival is not None else None,
        "crpr": values.get("clock reconvergence pessimism", 0.0),
        "uncertainty": values.get("clock uncertainty", 0.0),
        "setup": setup,
        "cycle": capture_edge - launch_edge if capture_edge is not None and launch_edge is not None else None,
        "crossing": launch_clock != capture_clock,
        "launch_pin": launch_pin["pin"] if launch_pin is not None and not start_port else None,
        "capture_pin": target_pins[-1]["pin"] if target_pins and not end_port else None,
        "kind": path["kind"],
        "text": path["text"],
    }
    return row


def classify(row, reference):
    """Splits the shortfall into clock, launch and logic parts and names the main cause."""
    row["parts"] = None
    if row["skew"] is not None and row["cycle"] is not None:
        clock = -(row["skew"] + row["crpr"])
        launch = row["launch_stage"] - reference
        budget = row["cycle"] + row["uncertainty"] + row["setup"] - reference
        logic = row["data_delay"] - row["launch_stage"] - budget
        if abs(clock + launch + logic + row["slack"]) > 0.1:
            raise Unparsed(f"{row['endpoint']}: the parts {clock:.2f} {launch:.2f} {logic:.2f} do not add up to the slack {row['slack']}")
        row["parts"] = {"clock skew": clock, "launch fanout": launch, "logic depth": logic}
    if row["start_type"] == "port" or row["end_type"] == "port":
        row["cause"] = "ports"
    elif row["crossing"]:
        row["cause"] = "crossing"
    elif row["start_type"] == "SRAM":
        row["cause"] = "SRAM access"
    elif row["parts"] is None:
        raise Unparsed(f"{row['endpoint']}: no clock arrivals for a path inside one clock")
    else:
        row["cause"] = max(row["parts"], key=row["parts"].get)


def read_figures(file):
    figures = {"groups": [], "warnings": []}
    lines = Path(file).read_text().splitlines()
    if not lines or not (match := re.match(r"^# odb (\S+) spef (\S+) sdc (\S+) corner (\S+)$", lines[0])):
        raise Unparsed(f"{file}: no header line")
    figures["odb"], figures["spef"], figures["sdc"], figures["corner"] = match.groups()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if fields[0] == "report_tns_ps" and len(fields) == 2:
                figures["report_tns"] = float(fields[1])
            elif fields[0].startswith("mean_arrival_") and len(fields) == 2:
                figures[fields[0]] = float(fields[1])
            elif fields[0] in ("group_max", "group_min") and len(fields) == 3:
                figures["groups"].append((fields[0][-3:], fields[1], float(fields[2])))
            elif fields[0] == "timing_warnings" and len(fields) == 2:
                figures["warning_count"] = int(fields[1])
            elif fields[0] == "timing_warning" and len(fields) == 2:
                figures["warnings"].append(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise Unparsed(f"{file}:{number}: line not understood: {line}")
    for key in ("report_tns", "warning_count"):
        if key not in figures:
            raise Unparsed(f"{file}: no {key}")
    if not figures["groups"]:
        raise Unparsed(f"{file}: no path group")
    return figures


def read_endpoints(file):
    """The worst slack of every endpoint on each side, over all path groups."""
    ends = {"max": {}, "min": {}}
    lines = Path(file).read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# odb ") or not lines[1].startswith("# side"):
        raise Unparsed(f"{file}: no header lines")
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 9 or fields[0] not in ends:
            raise Unparsed(f"{file}:{number}: line not understood: {line}")
        try:
            slack = float(fields[2])
        except ValueError:
            raise Unparsed(f"{file}:{number}: slack not understood: {line}")
        side, endpoint = fields[0], fields[1]
        if endpoint not in ends[side] or slack < ends[side][endpoint]["slack"]:
            ends[side][endpoint] = {"slack": slack, "start": fields[3], "launch": fields[4], "capture": fields[5],
                                    "check": fields[6], "start_kind": fields[7], "end_kind": fields[8]}
    for side in ends:
        if not ends[side]:
            raise Unparsed(f"{file}: no {side} endpoint")
    return ends


def read_clock_pins(file):
    """Early and late clock arrival at every register clock pin."""
    pins = {}
    lines = Path(file).read_text().splitlines()
    if not lines or lines[0] != "# pin\tearly_ps\tlate_ps":
        raise Unparsed(f"{file}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 3:
                raise ValueError
            pins[fields[0]] = (float(fields[1]), float(fields[2]))
        except ValueError:
            raise Unparsed(f"{file}:{number}: line not understood: {line}")
    if not pins:
        raise Unparsed(f"{file}: no clock pin")
    return pins


def read_registers(file):
    """Worst setup slack into and out of each register, INF where there is no path."""
    registers = {}
    lines = Path(file).read_text().splitlines()
    if not lines or lines[0] != "# register\tslack_in_ps\tslack_out_ps":
        raise Unparsed(f"{file}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 3:
                raise ValueError
            registers[fields[0]] = tuple(math.inf if value == "INF" else float(value) for value in fields[1:])
        except ValueError:
            raise Unparsed(f"{file}:{number}: line not understood: {line}")
    if not registers:
        raise Unparsed(f"{file}: no register")
    return registers


def summary(ends):
    slacks = [end["slack"] for end in ends.values()]
    failing = [slack for slack in slacks if slack < 0]
    return {"worst": min(slacks), "tns": sum(failing), "failing": len(failing), "endpoints": len(slacks)}


def table(headers, rows, aligns=None):
    """Rows as aligned text columns; numbers to the right."""
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in text)) if text else len(headers[column])
              for column in range(len(headers))]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    lines = ["  ".join(f"{headers[column]:{aligns[column]}{widths[column]}}" for column in range(len(headers))).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in text:
        lines.append("  ".join(f"{row[column]:{aligns[column]}{widths[column]}}" for column in range(len(headers))).rstrip())
    return lines


def ps(value, sign=True):
    if value is None:
        return "-"
    return f"{value:+.1f}" if sign else f"{value:.1f}"


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def sha256(file):
    digest = hashlib.sha256()
    with open(file, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with one subfolder per session")
    parser.add_argument("--signoff", required=True, help="the report.json of the sign-off that timed the database")
    parser.add_argument("--path-limit", type=float, required=True, help="setup paths under this slack are classified (ps)")
    parser.add_argument("--worst", type=int, default=80, help="number of worst paths for the skew summary")
    parser.add_argument("--closure", action="store_true", help="the 2.1 layout: endpoint groups under the path limit")
    parser.add_argument("--reference-limit", type=float, default=100.0,
                        help="closure: the reference launch stage is taken over the paths under this slack (ps)")
    args = parser.parse_args()
    folder = Path(args.dir)
    if args.closure:
        return main_closure(folder, args)
    try:
        report = build(folder, args)
    except Unparsed as error:
        print(f"MISS measure: {error}")
        return 1
    except OSError as error:
        print(f"MISS measure: cannot read {error.filename}: {error.strerror}")
        return 1
    (folder / "measure.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report[:report.index("Worst slack by path group (ps)")]).rstrip())
    print(f"measure: {len(SESSIONS)} sessions, {folder / 'measure.txt'}, {folder / 'paths.tsv'}")
    return 0


def read_sessions(folder, names):
    """Figures and endpoints of each session, which must have timed its own constraints and corner."""
    sessions = {}
    for name in names:
        mode, corner, sdc = SESSIONS[name]
        figures = read_figures(folder / name / "figures.tsv")
        if figures["sdc"] != sdc or figures["corner"] != corner:
            raise Unparsed(f"{name}: the session timed {figures['sdc']} at {figures['corner']}, not {sdc} at {corner}")
        ends = read_endpoints(folder / name / "endpoints.tsv")
        sides = {side: summary(ends[side]) for side in ends}
        if abs(sides["max"]["tns"] - figures["report_tns"]) > 0.5:
            raise Unparsed(f"{name}: setup TNS {sides['max']['tns']:.2f} ps from the endpoints, {figures['report_tns']:.2f} ps from report_tns")
        sessions[name] = {"figures": figures, "ends": ends, "sides": sides}
    return sessions


def head(folder, sessions, signoff, args):
    """The database, which must be the one that the sign-off timed, and the table of sessions."""
    odb = sessions["func-SS"]["figures"]["odb"]
    odb_hash = sha256(odb)
    for name in sessions:
        if sessions[name]["figures"]["odb"] != odb:
            raise Unparsed(f"{name}: another database, {sessions[name]['figures']['odb']}")
    signed = [value for key, value in signoff["inputs"].items() if Path(key).resolve() == Path(odb).resolve()]
    if signed != [odb_hash]:
        raise Unparsed(f"{odb} (sha256 {odb_hash[:12]}) is not the database that {args.signoff} signed off")

    out = ["Generated by grade28/measure.py from the sessions of grade28/measure.tcl in " + str(folder) + ".", ""]
    out.append(f"Database {odb}, sha256 {odb_hash}, the one in {args.signoff}.")
    out.append("Parasitics: " + ", ".join(sorted({session['figures']['spef'] for session in sessions.values()})) + ".")
    out.append("")

    # Sessions
    out.append("Sessions")
    out.append("")
    rows = []
    for name, session in sessions.items():
        setup, hold = session["sides"]["max"], session["sides"]["min"]
        rows.append([name, session["figures"]["sdc"], session["figures"]["corner"], ps(setup["worst"]),
                     f"{setup['tns']:.1f}", setup["failing"], setup["endpoints"], f"{hold['worst']:+.2f}",
                     f"{hold['tns']:.1f}", hold["failing"], hold["endpoints"]])
    out += table(["session", "constraints", "corner", "setup ps", "TNS ps", "failing", "endpoints",
                  "hold ps", "hold TNS ps", "failing", "endpoints"], rows, ["<", "<", "<"] + [">"] * 8)
    out.append("")
    return out


def calibrate(sessions, signoff, calibration, args):
    """Each session's worst slack against the sign-off's figure, as a table; a miss stops the report."""
    rows = []
    for name, side, key in calibration:
        if key not in signoff["figures"]:
            raise Unparsed(f"{args.signoff} has no figure {key}")
        theirs = 1000 * signoff["figures"][key]
        ours = sessions[name]["sides"][side]["worst"]
        if abs(ours - theirs) > CALIBRATION_LIMIT:
            raise Unparsed(f"{name}: {side} slack {ours:.2f} ps against the sign-off's {theirs:.2f} ps ({key})")
        rows.append([name, "setup" if side == "max" else "hold", f"{theirs:+.3f}", f"{ours:+.3f}", f"{ours - theirs:+.3f}"])
    return table(["session", "check", "sign-off ps", "this session ps", "difference ps"], rows)


def main_closure(folder, args):
    try:
        report = closure(folder, args)
    except Unparsed as error:
        print(f"MISS closure: {error}")
        return 1
    except OSError as error:
        print(f"MISS closure: cannot read {error.filename}: {error.strerror}")
        return 1
    (folder / "closure.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report[:report.index(CLOSURE_DETAIL)]).rstrip())
    print(f"closure: {len(CLOSURE_SESSIONS)} sessions, {folder / 'closure.txt'}, {folder / 'paths.tsv'}")
    return 0


def build(folder, args):
    sessions = read_sessions(folder, SESSIONS)
    signoff = json.loads(Path(args.signoff).read_text())
    out = head(folder, sessions, signoff, args)

    # Calibration against the sign-off of 2.0
    out.append("Calibration against the 2.0 sign-off (its report.json figures, same database and parasitics)")
    out.append("")
    out += calibrate(sessions, signoff, CALIBRATION, args)
    out.append("")

    # Worst slack by path group
    out.append("Worst slack by path group (ps)")
    out.append("")
    names = list(sessions)
    groups = sorted({(side, group) for session in sessions.values() for side, group, _ in session["figures"]["groups"]})
    rows = []
    for side, group in groups:
        values = []
        for name in names:
            found = [slack for s, g, slack in sessions[name]["figures"]["groups"] if (s, g) == (side, group)]
            values.append(ps(found[0]) if found else "-")
        rows.append(["setup" if side == "max" else "hold", group, *values])
    out += table(["check", "group", *names], rows, ["<", "<"] + [">"] * len(names))
    out.append("")

    # Clock pairs at 960 and 857 ps
    out.append("Setup by launch and capture clock, func at SS (endpoints and worst slack)")
    out.append("")
    pairs = {}
    for name in ("func-960-SS", "func-SS"):
        for end in sessions[name]["ends"]["max"].values():
            pair = (end["launch"], end["capture"])
            count, worst = pairs.setdefault(pair, {}).get(name, (0, math.inf))
            pairs[pair][name] = (count + 1, min(worst, end["slack"]))
    rows = []
    for pair in sorted(pairs):
        old = pairs[pair].get("func-960-SS", (0, None))
        new = pairs[pair].get("func-SS", (0, None))
        rows.append([f"{pair[0]} -> {pair[1]}", old[0], ps(old[1]), new[0], ps(new[1])])
    out += table(["launch -> capture", "960 endpoints", "960 worst ps", "857 endpoints", "857 worst ps"], rows)
    out.append("")

    # Hold at 960 and 857 ps, endpoint by endpoint
    out.append("Hold, 857 ps against 960 ps, endpoint by endpoint")
    out.append("")
    rows = []
    moved_all = []
    for corner in ("SS", "FF"):
        old = sessions[f"func-960-{corner}"]["ends"]["min"]
        new = sessions[f"func-{corner}"]["ends"]["min"]
        common = set(old) & set(new)
        moved = sorted(((new[end]["slack"] - old[end]["slack"], end) for end in common
                        if abs(new[end]["slack"] - old[end]["slack"]) > 0.01), key=lambda item: item[0])
        moved_all += [(corner, change, end, old[end], new[end]) for change, end in moved]
        rows.append([corner, len(common), len(set(old) - set(new)), len(set(new) - set(old)), len(moved),
                     ps(moved[0][0]) if moved else "-", ps(moved[-1][0]) if moved else "-"])
    out += table(["corner", "in both", "960 only", "857 only", "moved > 0.01 ps", "largest loss ps", "largest gain ps"], rows)
    if moved_all:
        out.append("")
        rows = [[corner, f"{old_end['slack']:+.2f}", f"{new_end['slack']:+.2f}", f"{change:+.2f}",
                 f"{new_end['launch']} -> {new_end['capture']}", f"{new_end['start']} -> {end}"]
                for corner, change, end, old_end, new_end in sorted(moved_all, key=lambda item: item[4]["slack"])[:15]]
        out += table(["corner", "960 ps", "857 ps", "change", "clocks", "start -> end"], rows,
                     ["<", ">", ">", ">", "<", "<"])
    out.append("")

    # Mean clock arrival at the registers
    out.append("Mean clock arrival at the registers (ps)")
    out.append("")
    clocks = sorted({key[len("mean_arrival_"):-len("_ps")] for session in sessions.values()
                     for key in session["figures"] if key.startswith("mean_arrival_")})
    rows = []
    for name in names:
        rows.append([name, *[ps(sessions[name]["figures"].get(f"mean_arrival_{clock}_ps"), False) for clock in clocks]])
    out += table(["session", *clocks], rows)
    out.append("")

    # Histogram of setup slack, func at SS
    ends = sessions["func-SS"]["ends"]["max"]
    worst = sessions["func-SS"]["sides"]["max"]["worst"]
    out.append("Setup slack at 857 ps, func at SS: endpoints in 10 ps bins")
    out.append("")
    out += histogram(ends, 10 * math.floor(worst / 10))
    out.append("")

    rows, reference, light, clock_pins = classified(folder, ends, args.path_limit)
    failing = [row for row in rows if row["slack"] < 0]

    out.append(f"Classified: the {len(rows)} setup endpoints under {args.path_limit:+.0f} ps at 857 ps, func at SS, "
               f"{len(failing)} of them failing")
    out.append("")
    out.append("Each path's shortfall (its negative slack) is the sum of three parts, in ps:")
    out.append("  clock skew     launch clock arrival - capture clock arrival - CRPR (positive: capture earlier)")
    out.append("  launch fanout  launch stage - reference; the launch stage runs from the launch clock pin")
    out.append("                 through the launching cell and the buffers and inverters after it to the")
    out.append(f"                 first logic input; the reference is {reference:.1f} ps, the median launch stage of")
    out.append(f"                 the {light} flop launches with a fanout of at most 4 and no buffer")
    out.append("  logic depth    the rest of the data path - (cycle - uncertainty - setup - reference)")
    out.append("Main cause: ports if the path starts or ends at a port, else crossing if the clocks differ, else")
    out.append("SRAM access if it starts at an SRAM, else the largest of the three parts.")
    out.append("Skew is capture minus launch clock arrival as timed (late launch, early capture), so it holds the")
    out.append("5% derates on both clock paths; net skew adds CRPR. Tree skew is the same difference between the")
    out.append("midpoints of early and late arrival at the two clock pins, which is the tree's own skew.")
    out.append("")

    # By unit
    out.append("By unit")
    out.append("")
    units = sorted({row["unit"] for row in rows}, key=lambda unit: min(row["slack"] for row in rows if row["unit"] == unit))
    table_rows = []
    for unit in units:
        members = [row for row in rows if row["unit"] == unit]
        chosen = [row for row in members if row["slack"] < 0] or members
        table_rows.append([unit, sum(1 for row in members if row["slack"] < 0), len(members), ps(members[0]["slack"]),
                           f"{sum(row['slack'] for row in members if row['slack'] < 0):.1f}",
                           ps(median([row["skew"] for row in chosen])),
                           ps(median([row["skew"] + row["crpr"] for row in chosen if row["skew"] is not None])),
                           ps(median([row["tree_skew"] for row in chosen])),
                           ps(median([row["stages"] for row in chosen]), False),
                           ps(median([row["data_delay"] for row in chosen]), False),
                           ps(median([row["launch_fanout"] for row in chosen]), False),
                           f"{100 * median([row['slvt'] / row['stages'] for row in chosen if row['stages']]):.0f}%",
                           *[sum(1 for row in members if row["slack"] < 0 and row["cause"] == cause) for cause in CAUSES]])
    out += table(["unit", "failing", "under +30", "worst ps", "TNS ps", "skew", "net skew", "tree skew", "stages",
                  "data ps", "fanout", "SLVT", *CAUSES], table_rows)
    out.append("Skews, stages, data delay, launch fanout (through buffers) and SLVT share of the stages are medians")
    out.append("over the unit's failing paths. The cause columns count failing paths.")
    out.append("")

    # By cause
    out.append("By main cause")
    out.append("")
    table_rows = []
    for cause in CAUSES:
        members = [row for row in rows if row["cause"] == cause]
        fails = [row for row in members if row["slack"] < 0]
        if not members:
            table_rows.append([cause, 0, 0, "-", "-", "-", "-", f"none under {args.path_limit:+.0f} ps"])
            continue
        parts = [row["parts"][cause] for row in fails if row["parts"] and cause in row["parts"]]
        table_rows.append([cause, len(fails), len(members), ps(members[0]["slack"]),
                           f"{sum(row['slack'] for row in fails):.1f}", ps(median(parts)),
                           ps(max(parts) if parts else None), f"{members[0]['startpoint']} -> {members[0]['endpoint']}"])
    out += table(["cause", "failing", "under +30", "worst ps", "TNS ps", "med part", "max part", "worst path"], table_rows,
                 ["<", ">", ">", ">", ">", ">", ">", "<"])
    out.append("")

    # Parts of the failing paths
    out.append("Parts of the shortfall over the failing paths (ps)")
    out.append("")
    table_rows = []
    for part in ("clock skew", "launch fanout", "logic depth"):
        values = [row["parts"][part] for row in failing if row["parts"]]
        table_rows.append([part, sum(1 for value in values if value > 0), ps(median(values)), ps(min(values) if values else None),
                           ps(max(values) if values else None), f"{sum(value for value in values if value > 0):.1f}"])
    out += table(["part", "positive in", "median", "least", "most", "sum of positive"], table_rows)
    out.append("")

    # What each fix would give, path by path
    out.append("Estimate: slack if one part were removed, path by path (the classified paths)")
    out.append("")
    fixes = [
        ("as timed", lambda row: 0.0),
        ("tree skew 0 where negative", lambda row: max(0.0, -row["tree_skew"]) if row["tree_skew"] is not None else 0.0),
        ("launch stage at the reference", lambda row: max(0.0, row["parts"]["launch fanout"]) if row["parts"] else 0.0),
        ("both", lambda row: (max(0.0, -row["tree_skew"]) if row["tree_skew"] is not None else 0.0)
         + (max(0.0, row["parts"]["launch fanout"]) if row["parts"] else 0.0)),
    ]
    table_rows = []
    for label, gain in fixes:
        slacks = sorted(row["slack"] + gain(row) for row in rows)
        table_rows.append([label, ps(slacks[0]), sum(1 for value in slacks if value < 0), sum(1 for value in slacks if value < 10),
                           sum(1 for value in slacks if value < 30)])
    out += table(["change", "worst ps", "under 0", "under +10", "under +30"], table_rows)
    out.append("Each path is moved alone by the part named, with the rest of its timing as it is. A tree skew of")
    out.append("0 keeps the 5% derates on the clock paths below the common point, so the timed skew stays.")
    out.append("")

    # By register pair
    out.append("By launching and capturing register (indices removed)")
    out.append("")
    groups = {}
    for row in rows:
        groups.setdefault((register(row["startpoint"]), register(row["endpoint"])), []).append(row)
    table_rows = []
    for (start, end), members in sorted(groups.items(), key=lambda item: item[1][0]["slack"]):
        fails = [row for row in members if row["slack"] < 0]
        into = [row["slack_into_launch"] for row in members if row["slack_into_launch"] is not None]
        out_of = [row["slack_out_of_capture"] for row in members if row["slack_out_of_capture"] is not None]
        table_rows.append([f"{start} -> {end}", len(fails), len(members), ps(members[0]["slack"]),
                           ps(median([row["skew"] for row in members])), ps(median([row["tree_skew"] for row in members])),
                           ps(median([row["stages"] for row in members]), False),
                           ps(median([row["launch_stage"] for row in members]), False),
                           ps(median([row["launch_fanout"] for row in members]), False),
                           ps(min(into)) if into else "-", ps(min(out_of)) if out_of else "-",
                           "/".join(f"{sum(1 for row in fails if row['cause'] == cause)}" for cause in ("clock skew", "launch fanout", "logic depth"))])
    out += table(["registers", "failing", "under +30", "worst ps", "skew", "tree skew", "stages", "launch ps", "fanout",
                  "into launch", "out of capture", "skew/fanout/depth"], table_rows, ["<"] + [">"] * 11)
    out.append("Skew, tree skew, stages, launch stage and fanout are medians over the pair's paths under the limit.")
    out.append("Into launch is the worst setup slack of any path into those launching registers, out of capture the")
    out.append("worst of any path launched by the capturing registers: what a later capture clock would cost.")
    out.append("The last column counts failing paths by main cause.")
    out.append("")

    # Clock arrival by register
    out.append("Clock arrival at the registers of these paths, midpoint of early and late (ps)")
    out.append("")
    names = sorted({register(row[key]) for row in rows for key in ("startpoint", "endpoint")})
    by_register = {}
    for pin, (early, late) in clock_pins.items():
        name = register(pin)
        if name in names:
            by_register.setdefault(name, []).append((early + late) / 2)
    table_rows = [[name, len(by_register[name]), ps(statistics.mean(by_register[name]), False),
                   ps(min(by_register[name]), False), ps(max(by_register[name]), False)]
                  for name in sorted(by_register, key=lambda name: statistics.mean(by_register[name]))]
    out += table(["register", "clock pins", "mean", "least", "most"], table_rows)
    mean = sessions["func-SS"]["figures"].get("mean_arrival_clk_dsp_ps")
    out.append(f"The mean over every clk_dsp register is {ps(mean, False)} ps at SS.")
    out.append("")

    # The worst paths' clocks
    worst_rows = rows[:args.worst]
    skews = [row["skew"] for row in worst_rows if row["skew"] is not None]
    nets = [row["skew"] + row["crpr"] for row in worst_rows if row["skew"] is not None]
    trees = [row["tree_skew"] for row in worst_rows if row["tree_skew"] is not None]
    inside = [row for row in worst_rows if row["start_type"] == "flop" and row["end_type"] == "flop" and not row["crossing"]
              and unit_of(row["startpoint"], False) == row["unit"]]
    out.append(f"The {len(worst_rows)} worst paths (slack {ps(worst_rows[0]['slack'])} to {ps(worst_rows[-1]['slack'])} ps)")
    out.append("")
    out += table(["figure", "value"], [
        ["skew as timed, median (ps)", ps(median(skews))],
        ["skew as timed, range (ps)", f"{ps(min(skews))} to {ps(max(skews))}"],
        ["net skew after CRPR, median (ps)", ps(median(nets))],
        ["net skew after CRPR, range (ps)", f"{ps(min(nets))} to {ps(max(nets))}"],
        ["capture earlier after CRPR", f"{sum(1 for value in nets if value < 0)} of {len(nets)}"],
        ["tree skew, median (ps)", ps(median(trees))],
        ["tree skew, range (ps)", f"{ps(min(trees))} to {ps(max(trees))}"],
        ["capture earlier in the tree", f"{sum(1 for value in trees if value < 0)} of {len(trees)}"],
        ["launch clock arrival as timed, median (ps)", ps(median([row['launch_arrival'] for row in worst_rows]), False)],
        ["capture clock arrival as timed, median (ps)", ps(median([row['capture_arrival'] for row in worst_rows]), False)],
        ["register to register in one unit and clock", f"{len(inside)} of {len(worst_rows)}"],
        ["units", ", ".join(f"{unit} {sum(1 for row in worst_rows if row['unit'] == unit)}" for unit in units
                            if any(row["unit"] == unit for row in worst_rows))],
        ["stages, median", ps(median([row["stages"] for row in worst_rows]), False)],
        ["SLVT share of the stages, median", f"{100 * median([row['slvt'] / row['stages'] for row in worst_rows if row['stages']]):.0f}%"],
    ], ["<", ">"])
    out.append("")

    # Worst path of each main cause, in full
    out.append(f"Worst path of each main cause under {args.path_limit:+.0f} ps")
    out.append("")
    for cause in CAUSES:
        members = [row for row in rows if row["cause"] == cause]
        if not members:
            out.append(f"{cause}: no path under {args.path_limit:+.0f} ps (see the worst path of each kind below)")
            out.append("")
            continue
        out += path_text(cause, members[0])

    # Worst path of each kind, whatever its slack
    out.append("Worst setup path of each kind, func at SS, whatever its slack")
    out.append("")
    kinds, kind_names = worst_of_kinds(folder, clock_pins)
    out += kinds_text(kinds, kind_names)
    out += warnings_text(sessions)
    out += paths_text(folder, rows)
    return out


CLOSURE_DETAIL = "How each path is classified"


def group_of(name):
    """Unit and register base name: the instance without its cell suffix and trailing bit indices."""
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_.*$", "", instance(name)))


def closure(folder, args):
    sessions = read_sessions(folder, CLOSURE_SESSIONS)
    signoff = json.loads(Path(args.signoff).read_text())
    out = head(folder, sessions, signoff, args)
    out.append("Calibration against the sign-off of this database (its report.json figures, same parasitics)")
    out.append("")
    out += calibrate(sessions, signoff, CLOSURE_CALIBRATION, args)
    out.append("")

    if args.reference_limit < args.path_limit:
        raise Unparsed(f"reference limit {args.reference_limit:+.0f} ps under the path limit {args.path_limit:+.0f} ps")
    ends = sessions["func-SS"]["ends"]["max"]
    setup = sessions["func-SS"]["sides"]["max"]
    rows, reference, light, clock_pins = classified(folder, ends, args.reference_limit)
    kinds, kind_names = worst_of_kinds(folder, clock_pins)
    close = [row for row in rows if row["slack"] < args.path_limit]
    limit = f"{args.path_limit:+.0f} ps"

    # Figures of the run record
    out.append("Setup at func SS")
    out.append("")
    holds = {name: session["sides"]["min"]["worst"] for name, session in sessions.items()}
    worst_hold = min(holds, key=holds.get)
    out += table(["figure", "value"], [
        ["worst setup (ps)", ps(setup["worst"])],
        ["TNS (ps)", f"{setup['tns']:.1f}"],
        ["failing endpoints", setup["failing"]],
        ["endpoints under +10 ps", sum(1 for end in ends.values() if end["slack"] < 10)],
        [f"endpoints under {limit}", len(close)],
        ["endpoints timed", setup["endpoints"]],
        ["worst hold (ps)", f"{holds[worst_hold]:+.2f} ({worst_hold})"],
        ["mean clock arrival, clk_dsp / clk_half (ps)", " / ".join(
            ps(sessions["func-SS"]["figures"].get(f"mean_arrival_{clock}_ps"), False) for clock in ("clk_dsp", "clk_half"))],
        ["reference launch stage (ps)", f"{reference:.1f} ({light} launches under {args.reference_limit:+.0f} ps)"],
    ], ["<", "<"])
    out.append("")

    # Worst path of each class
    out.append(f"Worst path of each class, func at SS: main causes under {args.reference_limit:+.0f} ps, kinds whatever their slack")
    out.append("")
    table_rows = []
    for cause in ("logic depth", "launch fanout", "clock skew"):
        members = [row for row in rows if row["cause"] == cause]
        under = sum(1 for row in close if row["cause"] == cause)
        if members:
            table_rows.append([cause, under, ps(members[0]["slack"]), f"{members[0]['startpoint']} -> {members[0]['endpoint']}"])
        else:
            table_rows.append([cause, under, "-", f"none under {args.reference_limit:+.0f} ps"])
    for kind in kind_names:
        if kind in kinds:
            row = kinds[kind]
            table_rows.append([kind, "-", ps(row["slack"]), f"{row['startpoint']} -> {row['endpoint']}"])
        else:
            table_rows.append([kind, "-", "-", "no path"])
    out += table(["class", f"under {limit}", "worst ps", "start -> end"], table_rows, ["<", ">", ">", "<"])
    out.append("")

    # Histogram
    out.append("Setup slack at 857 ps, func at SS: endpoints in 10 ps bins")
    out.append("")
    out += histogram(ends, min(0, 10 * math.floor(setup["worst"] / 10)))
    out.append("")

    # Endpoint groups
    groups = {}
    for row in close:
        groups.setdefault(group_of(row["endpoint"]), []).append(row)
    out.append(f"Endpoint groups under {limit}, func at SS ({len(groups)} groups, {len(close)} endpoints)")
    out.append("")
    table_rows = []
    for name, members in groups.items():
        causes = [cause for cause in CAUSES if any(row["cause"] == cause for row in members)]
        table_rows.append([name, members[0]["unit"], len(members), sum(1 for row in members if row["slack"] < 0),
                           ps(members[0]["slack"]), members[0]["cause"],
                           ", ".join(f"{cause} {sum(1 for row in members if row['cause'] == cause)}" for cause in causes)])
    out += table(["group", "unit", "endpoints", "failing", "worst ps", "cause of worst", "causes"], table_rows,
                 ["<", "<", ">", ">", ">", "<", "<"])
    out.append("")

    out.append("Worst path of each group (clock arrivals and skew as timed, fanout of the launching pin / through buffers)")
    out.append("")
    table_rows = [[name, ps(row["slack"]), row["stages"], ps(row["data_delay"], False), ps(row["launch_arrival"], False),
                   ps(row["capture_arrival"], False), ps(row["skew"]), f"{row['first_fanout']} / {row['launch_fanout']}",
                   f"{row['startpoint']} -> {row['endpoint']}"] for name, members in groups.items() for row in members[:1]]
    out += table(["group", "slack", "stages", "data", "launch clk", "capture clk", "skew", "fanout", "start -> end"],
                 table_rows, ["<"] + [">"] * 7 + ["<"])
    out.append("")

    # Detail
    out.append(CLOSURE_DETAIL)
    out.append("")
    out.append("Each path's shortfall (its negative slack) is the sum of three parts, in ps:")
    out.append("  clock skew     launch clock arrival - capture clock arrival - CRPR (positive: capture earlier)")
    out.append("  launch fanout  launch stage - reference; the launch stage runs from the launch clock pin")
    out.append("                 through the launching cell and the buffers and inverters after it to the")
    out.append(f"                 first logic input; the reference is {reference:.1f} ps, the median launch stage of")
    out.append(f"                 the {light} flop launches with a fanout of at most 4 and no buffer among the")
    out.append(f"                 paths under {args.reference_limit:+.0f} ps")
    out.append("  logic depth    the rest of the data path - (cycle - uncertainty - setup - reference)")
    out.append("Main cause: ports if the path starts or ends at a port, else crossing if the clocks differ, else")
    out.append("SRAM access if it starts at an SRAM, else the largest of the three parts.")
    out.append("")
    for name, members in groups.items():
        out += path_text(name, members[0])
    out.append("Worst setup path of each kind, func at SS, whatever its slack")
    out.append("")
    out += kinds_text(kinds, kind_names)
    out += warnings_text(sessions)
    out += paths_text(folder, rows)
    return out


def worst_of_kinds(folder, clock_pins):
    """The worst setup path of each kind in kinds.rpt, and the kinds asked for."""
    kinds = {}
    kind_paths, _, kind_names = parse_report(folder / "func-SS" / "kinds.rpt")
    for path in kind_paths:
        row = describe(path)
        add_tree_skew(row, clock_pins)
        if path["kind"] not in kinds or row["slack"] < kinds[path["kind"]]["slack"]:
            kinds[path["kind"]] = row
    if not kinds or len(kind_names) != 6:
        raise Unparsed(f"func-SS: kinds.rpt has {len(kind_names)} kinds and {len(kind_paths)} paths")
    return kinds, kind_names


def kinds_text(kinds, kind_names):
    table_rows = [[kind, ps(row["slack"]), f"{row['launch_clock']} -> {row['capture_clock']}", row["stages"],
                   ps(row["data_delay"], False), ps(row["launch_stage"], False), row["launch_fanout"], ps(row["skew"]),
                   f"{row['startpoint']} -> {row['endpoint']}"] for kind, row in kinds.items()]
    table_rows += [[kind, "-", "-", "-", "-", "-", "-", "-", "no path"] for kind in kind_names if kind not in kinds]
    out = table(["kind", "slack", "clocks", "stages", "data", "launch", "fanout", "skew", "start -> end"], table_rows,
                ["<", ">", "<", ">", ">", ">", ">", ">", "<"])
    out.append("")
    for kind, row in kinds.items():
        out += path_text(kind, row)
    return out


def warnings_text(sessions):
    out = ["Warnings of the timing sessions", ""]
    for name, session in sessions.items():
        for warning in session["figures"]["warnings"] or ["none"]:
            out.append(f"{name}: {warning}")
    out.append("")
    return out


def paths_text(folder, rows):
    """Every classified path, as a table and in paths.tsv."""
    out = []
    keys = ["slack", "cause", "unit", "stages", "buffers", "slvt", "data_delay", "launch_stage", "wire_delay", "first_fanout",
            "launch_fanout", "launch_arrival", "capture_arrival", "skew", "crpr", "tree_skew", "slack_into_launch",
            "slack_out_of_capture", "start_type", "end_type",
            "launch_clock", "capture_clock", "startpoint", "endpoint"]
    lines = ["\t".join(keys + ["clock_part", "launch_part", "logic_part"])]
    for row in rows:
        cells = [f"{row[key]:.2f}" if isinstance(row[key], float) else "-" if row[key] is None else str(row[key]) for key in keys]
        cells += [f"{row['parts'][part]:.2f}" if row["parts"] else "-" for part in ("clock skew", "launch fanout", "logic depth")]
        lines.append("\t".join(cells))
    (folder / "paths.tsv").write_text("# generated by grade28/measure.py from func-SS/setup_paths.rpt\n" + "\n".join(lines) + "\n")

    out.append(f"Every classified path, worst first ({len(rows)} paths, also in paths.tsv)")
    out.append("")
    table_rows = [[ps(row["slack"]), row["cause"], row["unit"], row["stages"], row["slvt"], ps(row["data_delay"], False),
                   ps(row["launch_stage"], False), row["first_fanout"], row["launch_fanout"], ps(row["skew"]), ps(row["crpr"]),
                   ps(row["tree_skew"]),
                   *[ps(row["parts"][part]) if row["parts"] else "-" for part in ("clock skew", "launch fanout", "logic depth")],
                   f"{row['startpoint']} -> {row['endpoint']}"] for row in rows]
    out += table(["slack", "cause", "unit", "stages", "SLVT", "data", "launch", "fanout", "via buf", "skew", "CRPR", "tree",
                  "clock part", "launch part", "logic part", "start -> end"], table_rows,
                 [">", "<", "<"] + [">"] * 12 + ["<"])
    return out


def histogram(ends, low):
    """Endpoints in 10 ps bins of slack from low up to +50 ps, and those above."""
    rows = []
    for start in range(int(low), 50, 10):
        count = sum(1 for end in ends.values() if start <= end["slack"] < start + 10)
        rows.append([f"{start:+d} to {start + 10:+d}", count, "#" * count if count <= 60 else "#" * 60 + f" ({count})"])
    rows.append(["+50 and above", sum(1 for end in ends.values() if end["slack"] >= 50), ""])
    return table(["slack ps", "endpoints", ""], rows, ["<", ">", "<"])


def classified(folder, ends, limit):
    """Every setup path under the limit at func SS, described and classified, worst first."""
    clock_pins = read_clock_pins(folder / "func-SS" / "clock_pins.tsv")
    registers = read_registers(folder / "func-SS" / "registers.tsv")
    paths, _, _ = parse_report(folder / "func-SS" / "setup_paths.rpt")
    rows_by_end = {}
    for path in paths:
        row = describe(path)
        if row["endpoint"] not in rows_by_end or row["slack"] < rows_by_end[row["endpoint"]]["slack"]:
            rows_by_end[row["endpoint"]] = row
    expected = {end for end, value in ends.items() if value["slack"] < limit}
    endpoints = {instance(end) if "/" in end else end for end in expected}
    if endpoints != set(rows_by_end):
        raise Unparsed(f"func-SS: {len(rows_by_end)} reported paths for {len(endpoints)} endpoints under {limit:+.0f} ps")
    for end in expected:
        row = rows_by_end[instance(end) if "/" in end else end]
        if abs(row["slack"] - ends[end]["slack"]) > 0.01:
            raise Unparsed(f"func-SS: {end} has {row['slack']} ps in the report and {ends[end]['slack']} ps in the table")
    rows = sorted(rows_by_end.values(), key=lambda row: row["slack"])
    light = [row["launch_stage"] for row in rows if row["first_fanout"] <= 4 and row["launch_fanout"] == row["first_fanout"]
             and row["start_type"] == "flop"]
    if len(light) < 3:
        raise Unparsed(f"func-SS: {len(light)} flop launches with a fanout of at most 4, too few for the reference launch stage")
    reference = statistics.median(light)
    for row in rows:
        add_tree_skew(row, clock_pins)
        classify(row, reference)
        for key, name, side in (("slack_into_launch", row["startpoint"], 0), ("slack_out_of_capture", row["endpoint"], 1)):
            if row[f"{'start' if side == 0 else 'end'}_type"] == "port":
                row[key] = None
            elif name not in registers:
                raise Unparsed(f"func-SS: {name} is not in registers.tsv")
            else:
                row[key] = registers[name][side]
    return rows, reference, len(light), clock_pins


def add_tree_skew(row, clock_pins):
    """Capture minus launch clock arrival at the midpoints of early and late."""
    row["tree_skew"] = None
    if row["launch_pin"] in clock_pins and row["capture_pin"] in clock_pins:
        launch = sum(clock_pins[row["launch_pin"]]) / 2
        capture = sum(clock_pins[row["capture_pin"]]) / 2
        row["tree_skew"] = capture - launch


def path_text(label, row):
    """A path's numbers and the timer's own report of it."""
    parts = ", ".join(f"{key} {value:+.1f}" for key, value in row["parts"].items()) if row.get("parts") else "no parts"
    lines = [f"{label}: slack {row['slack']:+.2f} ps, {row['launch_clock']} -> {row['capture_clock']}, {row['stages']} stages "
             f"({row['buffers']} buffers, {row['slvt']} SLVT), data delay {row['data_delay']:.1f} ps, launch stage "
             f"{row['launch_stage']:.1f} ps, wire {row['wire_delay']:.1f} ps, launch fanout {row['first_fanout']} (through "
             f"buffers {row['launch_fanout']}), skew {ps(row['skew'])} ps, CRPR {row['crpr']:+.1f} ps, tree skew "
             f"{ps(row['tree_skew'])} ps, start {row['start_type']}, end {row['end_type']}; parts: {parts}", ""]
    lines += ["    " + line if line else "" for line in row["text"]]
    lines.append("")
    return lines


if __name__ == "__main__":
    sys.exit(main())
