#!/usr/bin/env python3
"""The pins of a LEF abstract against the DEF of the same block.

Every pin of the DEF must be in the LEF, and no other, with the same direction
and use, and on each layer the same rectangles, once the DEF's shapes are
placed at their pin's location and orientation. The LEF's size must be the
DEF's die, the supply pins must be on the top layer given, and the abstract
must have obstructions on every routing layer given. Prints one line for each
finding that starts with FAIL, and ends with 'LEF PINS PASS' or 'LEF PINS FAIL'.
"""

import argparse
import re
import sys
from collections import defaultdict


def rect(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def lef_abstract(path, macro):
    """{pin: {'direction', 'use', 'shapes': {layer: set of rects}}}, size, {layer: rect count} of OBS, in DEF units."""
    pins = {}
    obstructions = defaultdict(int)
    size = None
    units = 1000
    inside = False
    pin = None
    in_obs = False
    layer = None
    with open(path) as lef:
        for raw in lef:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            key = words[0]
            if key == "DATABASE" and len(words) > 2:
                units = int(words[2])
            elif key == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif key == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": defaultdict(set)}
                pins[words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "OBS":
                in_obs = True
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [float(word) for word in words[1:5]]
                shape = rect(*(round(value * units) for value in values))
                if in_obs:
                    obstructions[layer] += 1
                elif pin is not None:
                    pin["shapes"][layer].add(shape)
            elif key == "POLYGON":
                raise SystemExit(f"FAIL {path}: a POLYGON, which this check does not read")
            elif key == "END" and len(words) > 1 and words[1] == macro:
                inside = False
            elif key == "END" and len(words) == 1 and in_obs:
                in_obs = False
    return pins, size, obstructions, units


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pins(path):
    """{pin: {'direction', 'use', 'shapes': {layer: set of rects}}}, die, units; only the header and PINS are read."""
    pins = {}
    die = None
    units = None
    with open(path) as source:
        text = []
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = rect(*numbers[:4])
            elif line.startswith("PINS"):
                break
        for line in source:
            if line.startswith("END PINS"):
                break
            text.append(line)
    for statement in " ".join(text).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        pin = {"direction": direction.group(1) if direction else None,
               "use": use.group(1) if use else "SIGNAL", "shapes": defaultdict(set)}
        pins[name] = pin
        # Each PORT has its own placement: split on PORT where there are several
        ports = re.split(r"\+ PORT\b", statement)
        ports = ports[1:] if len(ports) > 1 else ports
        for port in ports:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placed:
                raise SystemExit(f"FAIL DEF pin {name} is not placed")
            x0, y0, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            turn = ORIENT[orient]
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                a = turn(int(x1), int(y1))
                b = turn(int(x2), int(y2))
                pin["shapes"][layer].add(rect(a[0] + x0, a[1] + y0, b[0] + x0, b[1] + y0))
            if re.search(r"\+ (?:POLYGON|VIA)\b", port):
                raise SystemExit(f"FAIL DEF pin {name}: a polygon or via, which this check does not read")
    return pins, die, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supply-layer", required=True, help="the layer of the supply pins")
    parser.add_argument("--obstruction-layers", nargs="+", required=True)
    args = parser.parse_args()

    lef, size, obstructions, lef_units = lef_abstract(args.lef, args.macro)
    placed, die, def_units = def_pins(args.def_file)
    failures = []
    if lef_units != def_units:
        failures.append(f"the LEF counts {lef_units} and the DEF {def_units} database units to the um")
    if not lef:
        failures.append(f"no macro {args.macro} with pins in {args.lef}")
    if die is None or size is None or (die[2] - die[0], die[3] - die[1]) != size or die[:2] != (0, 0):
        failures.append(f"LEF size {size} is not the DEF's die {die}")
    for name in sorted(set(placed) - set(lef)):
        failures.append(f"pin {name} of the DEF is not in the LEF")
    for name in sorted(set(lef) - set(placed)):
        failures.append(f"pin {name} of the LEF is not in the DEF")
    moved = 0
    for name in sorted(set(lef) & set(placed)):
        ours, theirs = lef[name], placed[name]
        for field in ("direction", "use"):
            if ours[field] != theirs[field]:
                failures.append(f"pin {name}: {field} {ours[field]} in the LEF, {theirs[field]} in the DEF")
        for layer in sorted(set(ours["shapes"]) | set(theirs["shapes"])):
            a, b = ours["shapes"].get(layer, set()), theirs["shapes"].get(layer, set())
            if a != b:
                moved += 1
                failures.append(f"pin {name} on {layer}: LEF {sorted(a - b)[:3]} where the DEF has {sorted(b - a)[:3]}"
                                .replace("(", "[").replace(")", "]"))
    supplies = [name for name, pin in lef.items() if pin["use"] in ("POWER", "GROUND")]
    for use in ("POWER", "GROUND"):
        if not any(lef[name]["use"] == use for name in supplies):
            failures.append(f"no supply pin of use {use} in the LEF")
    for name in supplies:
        if set(lef[name]["shapes"]) != {args.supply_layer}:
            failures.append(f"supply pin {name} on {sorted(lef[name]['shapes'])}, not on {args.supply_layer} alone")
    for layer in args.obstruction_layers:
        if not obstructions.get(layer):
            failures.append(f"no obstruction on {layer}")

    signal = len(lef) - len(supplies)
    shapes = sum(len(rects) for pin in lef.values() for rects in pin["shapes"].values())
    print(f"LEF {args.lef}: {signal} signal pins and {len(supplies)} supply pins ({', '.join(sorted(supplies))}), "
          f"{shapes} pin shapes; obstructions on {', '.join(f'{layer} {count}' for layer, count in sorted(obstructions.items()))}")
    print(f"DEF {args.def_file}: {len(placed)} pins")
    for failure in failures[:200]:
        print(f"FAIL {failure}")
    if len(failures) > 200:
        print(f"FAIL ... and {len(failures) - 200} more")
    print("LEF PINS PASS" if not failures else f"LEF PINS FAIL: {len(failures)} findings")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
