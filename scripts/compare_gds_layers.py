# Layer-by-layer comparison of two GDS files of one block
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7",
                                                        "KLayout", "asap7.lyp"),
                    help="KLayout layer properties that name each layer/datatype (default: the kit's)")
arguments = parser.parse_args()
start = time.time()


def fail(text):
    print(f"compare_gds_layers: {text}")
    sys.exit(2)


# Layer names from the kit's layer properties, such as "19 / 0 M1 drawing"
names = {}
try:
    for properties in ElementTree.parse(arguments.layer_map).getroot().iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", properties.findtext("source", ""))
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name", ""))
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(name.split())
except (OSError, ElementTree.ParseError) as error:
    fail(f"the layer map {arguments.layer_map} cannot be read ({error})")
if not names:
    fail(f"the layer map {arguments.layer_map} names no layer")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    layers = {(info.layer, info.datatype): index for index, info in
              ((index, layout.get_info(index)) for index in layout.layer_indexes())}
    return layout, tops[0], layers


before, before_top, before_layers = read(arguments.before)
after, after_top, after_layers = read(arguments.after)
if before.dbu != after.dbu:
    fail(f"database units differ, {before.dbu} and {after.dbu} um")
if before_top.name != after_top.name:
    fail(f"top cells differ, {before_top.name} and {after_top.name}")
print(f"{arguments.before} against {arguments.after}, top {after_top.name}, {after.dbu * 1000:g} nm units")


def shapes(top, layers, key):
    """Flat polygons and texts of one layer, with the count of shapes behind them."""
    region = db.Region()
    texts = db.Texts()
    count = 0
    if key in layers:
        region = db.Region(top.begin_shapes_rec(layers[key]))
        texts = db.Texts(top.begin_shapes_rec(layers[key]))
        count = region.count() + texts.count()
    return region, texts, count


def text_set(texts):
    return {(text.string, text.x, text.y) for text in texts.each()}


# Each layer flattened as a region, merged and compared by XOR. Labels are
# no polygons, so they are compared as sets of strings and positions.
differing = []
labels_only = []
for key in sorted(before_layers.keys() | after_layers.keys()):
    name = names.get(key, "layer")
    label = f"{name} ({key[0]}/{key[1]})"
    before_region, before_texts, before_count = shapes(before_top, before_layers, key)
    after_region, after_texts, after_count = shapes(after_top, after_layers, key)
    xor = before_region ^ after_region
    area = xor.area() * after.dbu * after.dbu
    texts_differ = text_set(before_texts) != text_set(after_texts)
    differ = not xor.is_empty()
    if differ:
        differing.append(label)
    elif texts_differ:
        labels_only.append(label)
    verdict = "differs" if differ else "same"
    text_note = ", labels differ" if texts_differ else ""
    print(f"{label}: {verdict}, {before_count} and {after_count} shapes, XOR area {area:.4f} um2{text_note}")

print(f"compared {len(before_layers.keys() | after_layers.keys())} layers in {time.time() - start:.0f} s")
print(f"layers whose labels alone differ: {', '.join(labels_only) if labels_only else 'none'}")
print(f"layers that differ: {', '.join(differing) if differing else 'none'}")
