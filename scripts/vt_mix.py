#!/usr/bin/env python3
"""Vt mix of a placed design by cell count, area and typical leakage."""

import argparse
import gzip
import re
import sys

VTS = ("SLVT", "LVT", "RVT")
SUFFIX = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
PHYSICAL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


def vt_of(master):
    for suffix, vt in SUFFIX.items():
        if master.endswith(suffix):
            return vt
    return None


def lef_areas(paths):
    areas = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[master] = float(words[1]) * float(words[3])
                elif master and words[:2] == ["END", master]:
                    master = None
    return areas


def def_components(path):
    """Count of each master in the COMPONENTS section."""
    counts = {}
    declared = None
    found = 0
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                counts[match.group(2)] = counts.get(match.group(2), 0) + 1
                found += 1
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if found != declared:
        raise ValueError(f"{path}: {found} components read, {declared} declared")
    return counts


def liberty_leakage(paths):
    """Leakage of each cell in the Liberty unit: the groups without a when condition."""
    leakage = {}
    unit = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        group = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                text = line.strip()
                match = re.match(r'leakage_power_unit\s*:\s*"?([^";]+)"?', text)
                if match:
                    if unit not in (None, match.group(1)):
                        raise ValueError(f"{path}: leakage unit {match.group(1)}, not {unit}")
                    unit = match.group(1)
                    continue
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1)
                    continue
                if cell and text.startswith("leakage_power ()"):
                    group = {"value": None, "when": False}
                    continue
                if group is not None:
                    match = re.match(r"value\s*:\s*([-\d.eE+]+)", text)
                    if match:
                        group["value"] = float(match.group(1))
                    elif text.startswith("when"):
                        group["when"] = True
                    elif text.startswith("}"):
                        if not group["when"] and group["value"] is not None:
                            leakage[cell] = leakage.get(cell, 0.0) + group["value"]
                        group = None
    return leakage, unit


def microwatts(unit):
    match = re.fullmatch(r"\s*([\d.]*)\s*([pnum]?)W\s*", unit or "")
    if not match:
        raise ValueError(f"leakage unit {unit} not understood")
    scale = {"p": 1e-6, "n": 1e-3, "u": 1.0, "m": 1e3}[match.group(2)]
    return float(match.group(1) or 1) * scale


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--slvt-max", type=float, required=True, help="percent")
    parser.add_argument("--rvt-min", type=float, required=True, help="percent")
    arguments = parser.parse_args()

    failures = []
    counts = def_components(arguments.def_path)
    areas = lef_areas(arguments.lef)
    leakage = {}
    if arguments.liberty:
        leakage, unit = liberty_leakage(arguments.liberty)
        scale = microwatts(unit)
        leakage = {cell: value * scale for cell, value in leakage.items()}

    logic = {vt: [0, 0.0, 0.0] for vt in VTS}
    taps = {vt: [0, 0.0, 0.0] for vt in VTS}
    left_out = {"fill and decap": 0, "macros": 0}
    macros = set()
    no_area = set()
    no_leakage = set()
    for master, count in counts.items():
        vt = vt_of(master)
        if vt is None:
            left_out["macros"] += count
            macros.add(master)
            continue
        if PHYSICAL.match(master):
            left_out["fill and decap"] += count
            continue
        if master not in areas:
            no_area.add(master)
            continue
        row = taps[vt] if TAP.match(master) else logic[vt]
        row[0] += count
        row[1] += count * areas[master]
        if arguments.liberty:
            if master in leakage:
                row[2] += count * leakage[master]
            elif not TAP.match(master):
                no_leakage.add(master)

    if no_area:
        failures.append(f"no LEF size for {' '.join(sorted(no_area))}")
    if no_leakage:
        failures.append(f"no Liberty leakage for {' '.join(sorted(no_leakage))}")

    with_taps = {vt: [logic[vt][index] + taps[vt][index] for index in range(3)] for vt in VTS}
    for title, table in (("logic cells", logic), ("logic cells and taps", with_taps)):
        cells = sum(row[0] for row in table.values())
        area = sum(row[1] for row in table.values())
        power = sum(row[2] for row in table.values())
        total = f", {power:.1f} uW typical leakage" if arguments.liberty else ""
        print(f"{title}: {cells} cells, {area:.1f} um2{total}")
        header = f"  {'Vt':<5} {'cells':>8} {'count %':>8} {'area um2':>11} {'area %':>7}"
        if arguments.liberty:
            header += f" {'leakage uW':>11} {'leakage %':>9}"
        print(header)
        for vt in VTS:
            count, vt_area, vt_power = table[vt]
            line = f"  {vt:<5} {count:>8} {share(count, cells):>8.1f} {vt_area:>11.1f} {share(vt_area, area):>7.1f}"
            if arguments.liberty:
                line += f" {vt_power:>11.1f} {share(vt_power, power):>9.1f}"
            print(line)

    cells = sum(row[0] for row in logic.values())
    area = sum(row[1] for row in logic.values())
    if cells == 0:
        failures.append("no logic cells")
    print(f"left out: {left_out['fill and decap']} fill and decap cells, "
          f"{left_out['macros']} macros ({' '.join(sorted(macros))})")
    if not arguments.liberty:
        print("leakage: not reported (no Liberty given)")
    else:
        print("leakage: typical corner, cells only; taps have no leakage in the Liberty, macros are not counted")

    for measure, part, whole in (("count", 0, cells), ("area", 1, area)):
        slvt = share(logic["SLVT"][part], whole)
        rvt = share(logic["RVT"][part], whole)
        if slvt > arguments.slvt_max:
            failures.append(f"SLVT is {slvt:.1f}% by {measure}, above {arguments.slvt_max:g}%")
        if rvt < arguments.rvt_min:
            failures.append(f"RVT is {rvt:.1f}% by {measure}, below {arguments.rvt_min:g}%")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
