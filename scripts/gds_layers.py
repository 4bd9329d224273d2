# Layers on which two GDS files of one top cell differ, against the layers that may
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

start = time.time()
failures = []


def stop(message):
    lines = [f"FAIL {message}", f"GDS LAYERS FAIL: {message}"]
    print("\n".join(lines))
    if os.environ.get("TABLE"):
        with open(os.environ["TABLE"], "w") as report:
            report.write("\n".join(lines) + "\n")
    # KLayout takes a message given to sys.exit for success, so the code is set
    sys.exit(1)


# Layer names of the kit: the layer properties first, then the LEF/DEF layer map
# of the technology file for the numbers that the properties do not name
PURPOSES = ("drawing", "pin", "label", "net", "blockage")
kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout")
names = {}
try:
    for entry in ElementTree.parse(os.path.join(kit, "asap7.lyp")).getroot().iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", entry.findtext("source", "").strip())
        title = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*", entry.findtext("name", ""))
        if not source or not title:
            continue
        words = title.group(1).split()
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            name = (" ".join(words[:-1]), words[-1].lower())
        else:
            name = (" ".join(words), "drawing")
        names.setdefault((int(source.group(1)), int(source.group(2))), name)
    technology = ElementTree.parse(os.path.join(kit, "asap7.lyt")).getroot()
    layer_map = technology.findtext("reader-options/lefdef/layer-map", "")
    for base, suffix, layer, datatype in re.findall(r"'(\w+?)(?:\.(\w+))?\s*:\s*(\d+)/(\d+)'", layer_map):
        names.setdefault((int(layer), int(datatype)), (base, (suffix or "drawing").lower()))
except (OSError, ElementTree.ParseError) as error:
    stop(f"cannot read the kit's layer names in {kit}: {error}")
if not names:
    stop(f"no layer names in {kit}")


def label(numbers):
    if numbers not in names:
        return "%d/%d" % numbers
    base, purpose = names[numbers]
    return base if purpose == "drawing" else f"{base} {purpose}"


# Layers that may differ: signals run on M1 to M7, so those metals and the vias
# V1 (M1 to M2) to V6 (M6 to M7). Each name covers its drawing, pin and label
# datatypes (19/0, 19/251 and 19/2 for M1). Net and blockage datatypes, V0, V7,
# M8 and M9 stay fixed.
may_differ_names = os.environ.get("MAY_DIFFER", "M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6").split()
may_differ = set()
for wanted in may_differ_names:
    found = {numbers for numbers, (base, purpose) in names.items()
             if base.upper() == wanted.upper() and purpose in ("drawing", "pin", "label")}
    if not found:
        stop(f"layer {wanted} of MAY_DIFFER is not in the kit's layer names")
    may_differ |= found

# Both files
layouts = {}
for side in ("GDS_BEFORE", "GDS_AFTER"):
    path = os.environ.get(side, "")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {side} '{path}': {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells, not one")
    layouts[side] = layout
before = layouts["GDS_BEFORE"]
after = layouts["GDS_AFTER"]
if before.top_cell().name != after.top_cell().name:
    stop(f"top cells differ: {before.top_cell().name} and {after.top_cell().name}")
if before.dbu != after.dbu:
    stop(f"database units differ: {before.dbu} and {after.dbu} um")
dbu = before.dbu

numbers_all = set()
for layout in layouts.values():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        numbers_all.add((info.layer, info.datatype))
if not numbers_all:
    stop("no layers in either file")


def text_layers(layout):
    found = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            if next(iter(cell.shapes(index).each(pya.Shapes.STexts)), None):
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
    return found


def texts(layout, numbers):
    """Flat multiset of the texts on one layer, as string and position."""
    found = collections.Counter()
    shapes = layout.top_cell().begin_shapes_rec(layout.layer(*numbers))
    shapes.shape_flags = pya.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


# XOR of each layer, flattened in deep mode: the store keeps the hierarchy, so
# the placed cells are compared by master rather than shape by shape. Texts
# are compared flat, and only on the layers that carry any.
with_texts = text_layers(before) | text_layers(after)
store = pya.DeepShapeStore()
store.threads = int(os.environ.get("THREADS", "4"))
rows = []
for numbers in sorted(numbers_all):
    regions = [pya.Region(layout.top_cell().begin_shapes_rec(layout.layer(*numbers)), store)
               for layout in (before, after)]
    difference = regions[0] ^ regions[1]
    area = difference.area() * dbu * dbu
    polygons = difference.count()
    changed_texts = 0
    if numbers in with_texts:
        text_before = texts(before, numbers)
        text_after = texts(after, numbers)
        changed_texts = sum(((text_before - text_after) + (text_after - text_before)).values())
    if not polygons and not changed_texts:
        verdict = "equal"
    elif numbers in may_differ:
        verdict = "differs, may"
    else:
        verdict = "differs, must not"
        failures.append(f"{label(numbers)} {numbers[0]}/{numbers[1]}: {area:.4f} um2 changed, "
                        f"{polygons} polygons, {changed_texts} texts")
    rows.append((label(numbers), "%d/%d" % numbers, f"{area:.4f}", str(polygons), str(changed_texts), verdict))

# Table
heading = ("layer", "numbers", "changed um2", "polygons", "texts", "verdict")
widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
lines = [f"GDS layers of top cell {before.top_cell().name}: {os.environ['GDS_BEFORE']} against {os.environ['GDS_AFTER']}",
         f"may differ: {' '.join(may_differ_names)} (drawing, pin and label)", ""]
for row in [heading] + rows:
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
lines.append("")
for failure in failures:
    lines.append(f"FAIL {failure}")
changed = [row[0] for row in rows if row[5] != "equal"]
if failures:
    lines.append(f"GDS LAYERS FAIL: {len(failures)} layers that must not change differ, "
                 + ", ".join(failure.split(":")[0] for failure in failures))
else:
    lines.append(f"GDS LAYERS PASS: {len(changed)} of {len(rows)} layers differ"
                 + (f" ({', '.join(changed)}), all of them may" if changed else ""))
print("\n".join(lines))
print(f"run time {time.time() - start:.0f} s")

table = os.environ.get("TABLE")
if table:
    os.makedirs(os.path.dirname(table) or ".", exist_ok=True)
    with open(table, "w") as report:
        report.write("\n".join(lines) + "\n")
if failures:
    sys.exit(1)
