#!/usr/bin/env python3
"""Buffers that the layout's repairs added, by the repair that named them."""

import argparse
import re
import sys

from vt_mix import lef_areas, liberty_leakage, microwatts

# Instance names that the repairs give the cells they add
KINDS = (
    ("slew and load repair", re.compile(r"^load_slew\d+$")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("setup repair", re.compile(r"^rebuffer\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
)


def components(path):
    """Name and master of every component."""
    found = []
    declared = None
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
                found.append((match.group(1), match.group(2)))
    if declared is None or len(found) != declared:
        raise ValueError(f"{path}: {len(found)} components read, {declared} declared")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="LABEL=DEF of each layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="typical cell libraries, for leakage")
    arguments = parser.parse_args()

    try:
        areas = lef_areas(arguments.lef)
        leakage, unit = liberty_leakage(arguments.liberty)
        scale = microwatts(unit)
        print("layout\trepair\tcells\tarea_um2\tleakage_tt_uw")
        for item in arguments.defs:
            label, _, path = item.partition("=")
            if not path:
                raise ValueError(f"{item}: give LABEL=DEF")
            totals = {kind: [0, 0.0, 0.0] for kind, _ in KINDS}
            for name, master in components(path):
                for kind, pattern in KINDS:
                    if pattern.match(name):
                        if master not in areas or master not in leakage:
                            raise ValueError(f"{path}: {name} is a {master}, with no LEF size or leakage")
                        totals[kind][0] += 1
                        totals[kind][1] += areas[master]
                        totals[kind][2] += leakage[master] * scale
                        break
            for kind, (count, area, power) in totals.items():
                print(f"{label}\t{kind}\t{count}\t{area:.1f}\t{power:.3f}")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
