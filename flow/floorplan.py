# Floorplan: outline, macros along the data flow, keep-outs and ports
import csv
import fnmatch
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit

# Outline: frozen at RTL freeze, from 52% starting utilization of the frozen
# netlist (the specification's floorplan section). Macro halos count as free
# area in that figure. A change of synthesis no longer moves the outline.
CORE_WIDTH_UM = 290.358
CORE_HEIGHT_UM = 64.530
MACRO_AREA_UM2 = 3532.0
DIE_MARGIN_UM = 2.16

# A derivative's outline: FLOW_OUTLINE gives its core as WIDTHxHEIGHT in um,
# with the die the same margin outside it. Releases 1.0 to 2.1 leave it
# unset and keep the frozen outline above.
if os.environ.get("FLOW_OUTLINE"):
    match = re.fullmatch(r"(\d+\.\d+)x(\d+\.\d+)", os.environ["FLOW_OUTLINE"])
    if match is None:
        sys.exit(f"FLOORPLAN ERROR: FLOW_OUTLINE {os.environ['FLOW_OUTLINE']!r} is not WIDTHxHEIGHT in um")
    CORE_WIDTH_UM, CORE_HEIGHT_UM = float(match.group(1)), float(match.group(2))

# Macro spacing
CHANNEL_UM = 10.0
HALO_UM = 2.0
MOUTH_UM = 5.0
TALL_MACRO = "fakeregfile_128x64"

# Macro pins sit on M4 tracks when the macro origin is on this pitch.
MACRO_Y_PITCH_UM = 0.048

# Bands from west to east, each with the units that it holds
BANDS = [
    ("feedback", "mapper", "regs_rx", "regs_half"),
    ("assembly",),
    ("fft",),
    ("reorder", "equalizer", "regs_dsp"),
    ("ifft",),
    ("output_stage", "regs"),
]

# Macros in order from west to east: unit, master, rank among that unit's
# macros of the master by instance name, core edge, side that its pins face
# once placed, and the end of the band that it starts from.
MACROS = [
    ("mapper", "fakeram7_256x32", 0, "north", "east", "start"),
    ("feedback", "fakeregfile_32x46", 0, "south", "east", "start"),
    ("assembly", "fakeregfile_128x64", 0, "north", "west", "start"),
    ("assembly", "fakeregfile_128x64", 1, "south", "west", "start"),
    ("fft", "fakeregfile_64x64", 0, "north", "east", "start"),
    ("fft", "fakeregfile_32x46", 0, "south", "east", "start"),
    ("reorder", "fakeregfile_128x64", 0, "north", "east", "start"),
    ("reorder", "fakeregfile_128x64", 1, "south", "west", "start"),
    ("equalizer", "fakeram7_128x64", 0, "north", "west", "end"),
    ("equalizer", "fakeram7_128x64", 1, "south", "west", "end"),
    ("ifft", "fakeregfile_64x64", 0, "north", "east", "start"),
    ("ifft", "fakeregfile_32x46", 0, "south", "east", "start"),
    ("output_stage", "fakeregfile_128x64", 0, "north", "east", "start"),
    ("output_stage", "fakeregfile_128x64", 1, "south", "east", "start"),
]

# Ports: name patterns in order, edge, and span along the edge from its
# west or south end, as fractions of the core side
PORTS = [
    (["fr_valid", "fr_first", "fr_data*", "fr_ready"], "north", 0.03, 0.30),
    (["rst_half_n", "clk_half", "clk_dsp", "rst_dsp_n"], "north", 0.48, 0.52),
    (["scan_en", "scan_mode", "scan_in*"], "north", 0.55, 0.62),
    (["scan_out*"], "south", 0.30, 0.38),
    (["dac_valid", "dac_tag*", "dac_xi*", "dac_xq*", "dac_yi*", "dac_yq*"], "south", 0.67, 0.97),
    (["rst_rx_n", "clk_rx", "fb_valid", "fb_data*"], "west", 0.04, 0.34),
    (["rst_apb_n", "clk_apb", "apb_*"], "east", 0.10, 0.90),
]
PIN_LAYERS = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}

flow_dir = os.environ["FLOW_DIR"]
tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {os.environ['NUM_THREADS']}")
kit.read_lefs(tech)
design.readVerilog(f"{flow_dir}/1_synth.v")
design.link(os.environ["TOP"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def to_dbu(value):
    return int(round(value * dbu))


def to_um(value):
    return value / dbu


def snap_down(value, pitch):
    return math.floor(value / pitch + 1e-6) * pitch


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-6) * pitch


# Unit areas from synthesis
unit_of_instance = {}
unit_area = {}
with open(f"{flow_dir}/1_synth_units.tsv") as report:
    for row in csv.DictReader(report, delimiter="\t"):
        unit_of_instance[row["instance"]] = row["module"]
        unit_area[row["module"]] = unit_area.get(row["module"], 0.0) + float(row["area_um2"])
cell_area = sum(unit_area.values())

# Outline
core_width = CORE_WIDTH_UM
core_height = CORE_HEIGHT_UM
die = (0.0, 0.0, core_width + 2 * DIE_MARGIN_UM, core_height + 2 * DIE_MARGIN_UM)
core = (DIE_MARGIN_UM, DIE_MARGIN_UM, DIE_MARGIN_UM + core_width, DIE_MARGIN_UM + core_height)
if abs(core_height / kit.ROW_HEIGHT_UM - round(core_height / kit.ROW_HEIGHT_UM)) > 1e-6:
    failures.append(f"core height {core_height} um is not a whole number of rows")
if abs(core_width / kit.SITE_WIDTH_UM - round(core_width / kit.SITE_WIDTH_UM)) > 1e-6:
    failures.append(f"core width {core_width} um is not a whole number of sites")
print(f"cell area {cell_area:.1f} um2, core {core_width:.3f} x {core_height:.3f} um,"
      f" starting utilization {(cell_area + MACRO_AREA_UM2) / (core_width * core_height):.3f}")

design.evalTclString(
    f"initialize_floorplan -site {kit.SITE}"
    f" -die_area {{{die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}}}"
    f" -core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}"
)
design.evalTclString(f"source {kit.PLATFORM}/openRoad/make_tracks.tcl")

# Band shares of cell and macro area
band_of_unit = {unit: index for index, units in enumerate(BANDS) for unit in units}
masters = {master.getName(): master for lib in tech.getDB().getLibs() for master in lib.getMasters()}
band_area = [0.0] * len(BANDS)
for unit, area in unit_area.items():
    if unit in band_of_unit:
        band_area[band_of_unit[unit]] += area
    else:
        print(f"unit {unit} ({area:.1f} um2) belongs to no band")
for unit, master_name, rank, edge, pins, anchor in MACROS:
    master = masters[master_name]
    band_area[band_of_unit[unit]] += to_um(master.getWidth()) * to_um(master.getHeight())

# Macros by unit and master
found = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    instance = inst.getName().split(".")[0]
    unit = unit_of_instance.get(instance, instance)
    found.setdefault((unit, inst.getMaster().getName()), []).append(inst)
for insts in found.values():
    insts.sort(key=lambda inst: inst.getName())


def channel_of(macro):
    if macro["pins"] == "east":
        left = macro["x"] + macro["width"]
    else:
        left = macro["x"] - CHANNEL_UM
    return (left, macro["y"], left + CHANNEL_UM, macro["y"] + macro["height"])


def body_of(macro, margin=0.0):
    return (macro["x"] - margin, macro["y"] - margin,
            macro["x"] + macro["width"] + margin, macro["y"] + macro["height"] + margin)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def conflict(a, b):
    # Halos apart, neither in the other's pin channel, a routing channel
    # between two macros that share an x range, and two tall register
    # files never in one x range.
    if overlap(body_of(a, 2 * HALO_UM), body_of(b)):
        return True
    if overlap(body_of(a, HALO_UM), channel_of(b)) or overlap(body_of(b, HALO_UM), channel_of(a)):
        return True
    share_x = a["x"] < b["x"] + b["width"] and b["x"] < a["x"] + a["width"]
    if share_x:
        gap = max(a["y"], b["y"]) - min(a["y"] + a["height"], b["y"] + b["height"])
        if gap < CHANNEL_UM - 1e-6:
            return True
        if a["master"] == TALL_MACRO and b["master"] == TALL_MACRO:
            return True
    return False


def place_bands(targets):
    """Places the macros band by band, each band at least its target wide.
    Without targets, every band is as narrow as its macros allow."""
    placed = []
    edges = [core[0]]
    for band in range(len(BANDS)):
        start = edges[-1]
        target_end = start + (targets[band] if targets else 0.0)
        end = target_end
        for unit, master_name, rank, edge, pins, anchor in MACROS:
            insts = found.get((unit, master_name), [])
            if band_of_unit[unit] != band or rank >= len(insts):
                continue
            master = masters[master_name]
            macro = {
                "inst": insts[rank], "master": master_name, "edge": edge, "pins": pins,
                "width": to_um(master.getWidth()), "height": to_um(master.getHeight()),
            }
            if anchor == "start":
                x = start + (CHANNEL_UM if pins == "west" else 0.0)
            else:
                x = target_end - macro["width"] - HALO_UM - (CHANNEL_UM if pins == "east" else 0.0)
            macro["x"] = snap_up(max(x, core[0]) - core[0], kit.SITE_WIDTH_UM) + core[0]
            if edge == "north":
                macro["y"] = snap_down(core[3] - macro["height"], MACRO_Y_PITCH_UM)
            else:
                macro["y"] = snap_up(core[1], MACRO_Y_PITCH_UM)

            # Push east past every conflict with the macros placed before
            while any(conflict(macro, other) for other in placed):
                macro["x"] = snap_up(macro["x"] + 0.5 - core[0], kit.SITE_WIDTH_UM) + core[0]
            placed.append(macro)
            reach = macro["x"] + macro["width"] + (CHANNEL_UM if pins == "east" else 0.0) + HALO_UM
            end = max(end, reach)
        edges.append(end)
    return placed, edges


# A first pass with empty bands gives the width that each band's macros
# need, and the second gives every band its share of the area on top.
placed, edges = place_bands(None)
needed = [edges[band + 1] - edges[band] for band in range(len(BANDS))]
targets = [core_width * area / sum(band_area) for area in band_area]
while any(target < width - 1e-6 for target, width in zip(targets, needed)):
    fixed = [band for band in range(len(BANDS)) if targets[band] <= needed[band] + 1e-6]
    free = core_width - sum(needed[band] for band in fixed)
    free_area = sum(band_area[band] for band in range(len(BANDS)) if band not in fixed)
    targets = [needed[band] if band in fixed else free * band_area[band] / free_area for band in range(len(BANDS))]
placed, band_edges = place_bands(targets)
for band, units in enumerate(BANDS):
    print(f"band {'/'.join(units)}: x {band_edges[band]:.1f} to {band_edges[band + 1]:.1f} um,"
          f" needs {needed[band]:.1f} um")

planned = set()
for macro in placed:
    inst = macro["inst"]
    planned.add(inst.getName())
    inst.setOrient("R0" if macro["pins"] == "west" else "MY")
    inst.setLocation(to_dbu(macro["x"]), to_dbu(macro["y"]))
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, to_dbu(HALO_UM), to_dbu(HALO_UM), to_dbu(HALO_UM), to_dbu(HALO_UM))
    box = inst.getBBox()
    if abs(to_um(box.xMin()) - macro["x"]) > 1e-3 or abs(to_um(box.yMin()) - macro["y"]) > 1e-3:
        failures.append(f"macro {inst.getName()} did not land where it was placed")
    print(f"{inst.getName()}: {macro['master']} {macro['edge']} at x {macro['x']:.2f},"
          f" {inst.getOrient()}, pins {macro['pins']}")

for unit, master_name, rank, edge, pins, anchor in MACROS:
    if rank >= len(found.get((unit, master_name), [])):
        failures.append(f"no macro {master_name} number {rank} in {unit}")
for insts in found.values():
    for inst in insts:
        if inst.getName() not in planned:
            failures.append(f"macro {inst.getName()} has no place in the plan")

# Macros inside the core and clear of each other
for macro in placed:
    channel = channel_of(macro)
    if macro["x"] < core[0] - 1e-6 or macro["x"] + macro["width"] > core[2] + 1e-6:
        failures.append(f"macro {macro['inst'].getName()} leaves the core")
    if channel[0] < core[0] - 1e-6 or channel[2] > core[2] + 1e-6:
        failures.append(f"macro {macro['inst'].getName()} has no pin channel inside the core")
for first in range(len(placed)):
    for second in range(first + 1, len(placed)):
        if conflict(placed[first], placed[second]):
            failures.append(f"macros {placed[first]['inst'].getName()} and {placed[second]['inst'].getName()} conflict")

# Hard blockages over the halos, since global placement ignores the cut
# rows there. Soft blockages keep global placement out of the mouth of each
# pin channel, so that the pins can escape and hold buffers have room later.
for macro in placed:
    odb.dbBlockage_create(
        block, to_dbu(macro["x"] - HALO_UM), to_dbu(macro["y"] - HALO_UM),
        to_dbu(macro["x"] + macro["width"] + HALO_UM), to_dbu(macro["y"] + macro["height"] + HALO_UM))
    if macro["pins"] == "east":
        left = macro["x"] + macro["width"] + HALO_UM
    else:
        left = macro["x"] - HALO_UM - MOUTH_UM
    blockage = odb.dbBlockage_create(
        block, to_dbu(left), to_dbu(macro["y"]), to_dbu(left + MOUTH_UM), to_dbu(macro["y"] + macro["height"]))
    blockage.setSoft()

# Ports by interface edge
tracks = {}
for layer_name in set(PIN_LAYERS.values()):
    layer = tech.getDB().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "VERTICAL":
        tracks[layer_name] = grid.getGridX()
    else:
        tracks[layer_name] = grid.getGridY()


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
assigned = set()
for patterns, edge, start, end in PORTS:
    names = []
    for pattern in patterns:
        matches = sorted((name for name in ports if fnmatch.fnmatchcase(name, pattern) and name not in assigned), key=bit_order)
        names += matches
        assigned.update(matches)
    if not names:
        continue
    layer = PIN_LAYERS[edge]
    if edge in ("north", "south"):
        low, high = core[0] + start * core_width, core[0] + end * core_width
    else:
        low, high = core[1] + start * core_height, core[1] + end * core_height
    step = (high - low) / len(names)
    free = [track for track in tracks[layer] if to_dbu(low) <= track <= to_dbu(high)]
    if len(free) < len(names):
        failures.append(f"ports {patterns} do not fit their span")
        continue
    for index, name in enumerate(names):
        position = low + (index + 0.5) * step
        track = min(free, key=lambda value: abs(value - to_dbu(position)))
        free.remove(track)
        if edge == "north":
            location = (to_um(track), die[3])
        elif edge == "south":
            location = (to_um(track), die[1])
        elif edge == "west":
            location = (die[0], to_um(track))
        else:
            location = (die[2], to_um(track))
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}}"
            " -force_to_die_boundary -placed_status")
for name in ports:
    if name not in assigned:
        failures.append(f"port {name} has no edge")

if failures:
    for failure in failures:
        print(f"FLOORPLAN ERROR: {failure}")
    sys.exit(1)

odb.write_db(block.getDataBase(), f"{flow_dir}/2_floorplan.odb")
