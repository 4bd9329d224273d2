#!/usr/bin/env python3
"""Vt report of the layout points: the closed point of the ECO stage, the
point after Vt recovery and, where one is given, a metal-only ECO on that point.

For each point and each Vt class it counts the logic cells and their area and
sums their leakage at the typical corner (TT), shares included; the SRAM
macros come on a line of their own, their leakage marked as an estimate, and
tap and filler cells are counted apart. Spare cells are logic cells and count
in the mix, and they are also shown alone. It writes a reStructuredText file.

It fails, with a line that starts with FAIL and a nonzero exit, on a missing
or unparsable input, on a master it cannot classify, and on a cell without a
leakage figure. The output is written only when nothing failed.
"""

import argparse
import fnmatch
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vt_mix import PHYSICAL, TAP, VTS, def_components, lef_areas, microwatts, share, vt_of  # noqa: E402

TARGET = "make vt-report"
SCRIPT = "scripts/vt_report.py"


class InputError(Exception):
    """An input that is missing, unreadable or not what it should be."""


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            return source.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}") from error


def liberty_conditions(text, path):
    """Nominal voltage and temperature of a Liberty file."""
    found = []
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-\d.eE+]+)\s*;", text, re.M)
        if not match:
            raise InputError(f"{path}: no {key}")
        found.append(float(match.group(1)))
    return tuple(found)


def liberty_leakage(path):
    """Leakage of each cell of one Liberty file in uW: the sum of its
    leakage_power groups without a when condition (as vt_mix.py counts), else
    its cell_leakage_power; and the file's nominal voltage and temperature."""
    text = read_text(path)
    if not re.search(r"^\s*library\s*\(", text, re.M):
        raise InputError(f"{path}: no library group, not a Liberty file")
    if text.count("{") != text.count("}"):
        raise InputError(f"{path}: unbalanced braces, not a whole Liberty file")
    match = re.search(r'leakage_power_unit\s*:\s*"?([^";]+)"?\s*;', text)
    if not match:
        raise InputError(f"{path}: no leakage_power_unit")
    try:
        scale = microwatts(match.group(1))
    except ValueError as error:
        raise InputError(f"{path}: {error}") from error
    leakage = {}
    cells = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M))
    if not cells:
        raise InputError(f"{path}: no cells")
    for index, cell in enumerate(cells):
        end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
        body = text[cell.end():end]
        total = None
        for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body):
            if re.search(r"^\s*when\s*:", group.group(1), re.M):
                continue
            value = re.search(r"value\s*:\s*([-\d.eE+]+)", group.group(1))
            if value:
                total = (total or 0.0) + float(value.group(1))
        if total is None:
            value = re.search(r"^\s*cell_leakage_power\s*:\s*([-\d.eE+]+)", body, re.M)
            if value:
                total = float(value.group(1))
        if total is not None:
            leakage[cell.group(1)] = total * scale
    return leakage, liberty_conditions(text, path)


def read_lefs(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no LEF {path}")
    try:
        areas = lef_areas(paths)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise InputError(f"cannot read LEF: {error}") from error
    for path in paths:
        text = read_text(path)
        if not re.search(r"^MACRO\s+\S+\s*$", text, re.M) or not re.search(r"^\s*SIZE\s", text, re.M):
            raise InputError(f"{path}: no MACRO with a SIZE, not a cell LEF")
    return areas


def lef_macros(paths):
    """Names of the masters that a LEF defines as CLASS BLOCK."""
    blocks = set()
    for path in paths:
        master = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)
            elif master and words[:2] == ["END", master]:
                master = None
    if not blocks:
        raise InputError(f"no CLASS BLOCK macro in {' '.join(paths)}")
    return blocks


def spare_components(path, pattern):
    """Count of each master among the components whose name matches a pattern."""
    counts = {}
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                inside = re.match(r"\s*COMPONENTS\s+\d+\s*;", line) is not None
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match and fnmatch.fnmatchcase(match.group(1), pattern):
                counts[match.group(2)] = counts.get(match.group(2), 0) + 1
    return counts


def point_figures(def_path, spare_pattern, areas, leakage, macros, failures):
    """Counts, areas and leakage of one point, by kind and Vt class."""
    if not os.path.isfile(def_path):
        raise InputError(f"no DEF {def_path}")
    try:
        counts = def_components(def_path)
        spare_counts = spare_components(def_path, spare_pattern)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise InputError(f"cannot read DEF {def_path}: {error}") from error
    logic = {vt: {"cells": 0, "area": 0.0, "leakage": 0.0} for vt in VTS}
    physical = {vt: {"taps": 0, "fillers": 0, "area": 0.0} for vt in VTS}
    sram = {"cells": 0, "area": 0.0, "leakage": 0.0, "masters": {}}
    unknown, no_area, no_leakage = set(), set(), set()
    for master, count in sorted(counts.items()):
        if master in macros:
            if master not in areas:
                no_area.add(master)
            if master not in leakage:
                no_leakage.add(master)
                continue
            sram["cells"] += count
            sram["area"] += count * areas.get(master, 0.0)
            sram["leakage"] += count * leakage[master]
            sram["masters"][master] = sram["masters"].get(master, 0) + count
            continue
        vt = vt_of(master)
        if vt is None:
            unknown.add(master)
            continue
        if master not in areas:
            no_area.add(master)
            continue
        if PHYSICAL.match(master) or TAP.match(master):
            row = physical[vt]
            row["taps" if TAP.match(master) else "fillers"] += count
            row["area"] += count * areas[master]
            continue
        if master not in leakage:
            no_leakage.add(master)
            continue
        row = logic[vt]
        row["cells"] += count
        row["area"] += count * areas[master]
        row["leakage"] += count * leakage[master]
    spares = {vt: {"cells": 0, "area": 0.0, "leakage": 0.0} for vt in VTS}
    for master, count in sorted(spare_counts.items()):
        # A master without a Vt class, a size or a leakage figure has failed above
        vt = vt_of(master)
        if vt is None or master not in areas or master not in leakage:
            continue
        if PHYSICAL.match(master) or TAP.match(master):
            failures.append(f"{def_path}: spare cells on {master}, which is no logic cell")
            continue
        row = spares[vt]
        row["cells"] += count
        row["area"] += count * areas[master]
        row["leakage"] += count * leakage[master]
    if unknown:
        failures.append(f"{def_path}: masters of no Vt class and no SRAM macro: {' '.join(sorted(unknown))}")
    if no_area:
        failures.append(f"{def_path}: masters without a LEF size: {' '.join(sorted(no_area))}")
    if no_leakage:
        failures.append(f"{def_path}: cells without a typical leakage figure: {' '.join(sorted(no_leakage))}")
    return {"logic": logic, "physical": physical, "sram": sram, "spares": spares}


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


def shown_path(path):
    home = os.environ.get("FLOW_HOME")
    if home and path.startswith(home.rstrip("/") + "/"):
        return "$FLOW_HOME" + path[len(home.rstrip("/")):]
    return path


def report(points, arguments):
    lines = [
        "..",
        f"   Generated by ``{TARGET}`` with {SCRIPT}; do not edit, run the target again.",
        "",
        "Vt report",
        "=========",
        "",
        f"Generated by ``{TARGET}`` with ``{SCRIPT}``. Cell counts and areas come from each point's DEF and the cell",
        "LEFs; leakage is at the typical corner (TT, {:g} V, {:g} C) from the typical Liberty files, each cell in its"
        .format(*arguments.conditions),
        "default state (the leakage groups without a condition). The limits of the specification, SLVT at most"
        f" {arguments.slvt_max:g}% and RVT at least {arguments.rvt_min:g}%, apply to the count of logic cells:"
        " tap and filler cells and the SRAM macros are not counted in it.",
        "",
        "Points",
        "------",
        "",
    ]
    lines += list_table(["Point", "Commit and run", "DEF"],
                        [[name, label, f"``{shown_path(path)}``"] for name, label, path, _ in points])
    lines += ["", "Logic cells", "-----------", ""]
    rows = []
    for name, _, _, figures in points:
        logic = figures["logic"]
        cells = sum(row["cells"] for row in logic.values())
        area = sum(row["area"] for row in logic.values())
        power = sum(row["leakage"] for row in logic.values())
        for vt in VTS:
            row = logic[vt]
            rows.append([name, vt, number(row["cells"]), f"{share(row['cells'], cells):.1f}",
                         number(row["area"], 1), f"{share(row['area'], area):.1f}",
                         number(row["leakage"], 2), f"{share(row['leakage'], power):.1f}"])
        rows.append([name, "all", number(cells), "100.0", number(area, 1), "100.0", number(power, 2), "100.0"])
    lines += list_table(["Point", "Vt", "Cells", "Cells (%)", "Area (um2)", "Area (%)", "Leakage TT (uW)",
                         "Leakage (%)"], rows)
    lines += ["", "Limits", "------", ""]
    rows = []
    for name, _, _, figures in points:
        logic = figures["logic"]
        cells = sum(row["cells"] for row in logic.values())
        slvt = share(logic["SLVT"]["cells"], cells)
        rvt = share(logic["RVT"]["cells"], cells)
        inside = slvt <= arguments.slvt_max and rvt >= arguments.rvt_min
        rows.append([name, f"{slvt:.1f}", f"at most {arguments.slvt_max:g}", f"{rvt:.1f}",
                     f"at least {arguments.rvt_min:g}", "yes" if inside else "**no**"])
    lines += list_table(["Point", "SLVT (% of logic cells)", "Limit", "RVT (% of logic cells)", "Limit",
                         "Within"], rows)
    lines += ["", "Spare cells", "-----------", "",
              f"The spare cells (instances named ``{arguments.spares}``) are held for later metal-only changes."
              " They are logic cells and are counted in the mix above, and each point's spares are shown alone"
              " here, those that a metal-only ECO wired in among them.", ""]
    for name, _, _, figures in points:
        spares = figures["spares"]
        cells = sum(row["cells"] for row in spares.values())
        logic = sum(row["cells"] for row in figures["logic"].values())
        lines += [f"Point {name}: {number(cells)} spare cells, {share(cells, logic):.2f}% of the logic cells.", ""]
        rows = [[vt, number(spares[vt]["cells"]), number(spares[vt]["area"], 2), number(spares[vt]["leakage"], 3)]
                for vt in VTS]
        rows.append(["all", number(cells), number(sum(row["area"] for row in spares.values()), 2),
                     number(sum(row["leakage"] for row in spares.values()), 3)])
        lines += list_table(["Vt", "Cells", "Area (um2)", "Leakage TT (uW)"], rows)
        lines.append("")
    lines += ["SRAM macros", "-----------", "",
              "The macros' models are typical-only abstracts: their leakage is the model's single figure, an"
              " estimate, and has no Vt class.", ""]
    rows = []
    for name, _, _, figures in points:
        sram = figures["sram"]
        masters = ", ".join(f"{count} {master}" for master, count in sorted(sram["masters"].items()))
        rows.append([name, number(sram["cells"]), masters or "none", number(sram["area"], 1),
                     f"{number(sram['leakage'], 1)} (estimate)"])
    lines += list_table(["Point", "Macros", "Masters", "Area (um2)", "Leakage TT (uW)"], rows)
    lines += ["", "Tap and filler cells", "--------------------", "",
              "Counted apart from the logic cells; they have no leakage figure in the Liberty files.", ""]
    rows = []
    for name, _, _, figures in points:
        physical = figures["physical"]
        for vt in VTS:
            row = physical[vt]
            rows.append([name, vt, number(row["taps"]), number(row["fillers"]), number(row["area"], 1)])
        rows.append([name, "all", number(sum(row["taps"] for row in physical.values())),
                     number(sum(row["fillers"] for row in physical.values())),
                     number(sum(row["area"] for row in physical.values()), 1)])
    lines += list_table(["Point", "Vt", "Taps", "Fillers", "Area (um2)"], rows)
    lines += ["", "Leakage by point", "----------------", ""]
    rows = []
    for name, _, _, figures in points:
        cells = sum(row["leakage"] for row in figures["logic"].values())
        macros = figures["sram"]["leakage"]
        rows.append([name, number(cells, 2), f"{number(macros, 1)} (estimate)", f"{number(cells + macros, 1)}"])
    lines += list_table(["Point", "Logic cells (uW)", "SRAM macros (uW)", "Total (uW)"], rows)
    for (first, _, _, before), (second, _, _, after) in zip(points, points[1:]):
        lines += ["", f"Change to {second}", "-" * len(f"Change to {second}"), "",
                  f"From {first} to {second}, logic cells only.", ""]
        rows = []
        for vt in VTS + ("all",):
            pick = VTS if vt == "all" else (vt,)
            cells = [sum(figures["logic"][one]["cells"] for one in pick) for figures in (before, after)]
            power = [sum(figures["logic"][one]["leakage"] for one in pick) for figures in (before, after)]
            rows.append([vt, number(cells[0]), number(cells[1]), f"{cells[1] - cells[0]:+,d}",
                         number(power[0], 2), number(power[1], 2), f"{power[1] - power[0]:+,.2f}"])
        lines += list_table(["Vt", f"Cells, {first}", f"Cells, {second}", "Change", f"Leakage (uW), {first}",
                             f"Leakage (uW), {second}", "Change (uW)"], rows)
    if arguments.earlier_rows:
        lines += ["", "Earlier releases", "----------------", "",
                  f"Typed from the Vt report at each release commit (``{shown_path(arguments.earlier)}``), for comparison;"
                  " this run did not measure them.", ""]
        lines += list_table(["Release", "Release commit", "Point", "Logic cells", "SLVT (%)", "LVT (%)", "RVT (%)",
                             "Leakage TT (uW)"],
                            [[row["release"], row["commit"], row["point"], number(int(row["cells"])), row["slvt_pct"],
                              row["lvt_pct"], row["rvt_pct"], row["leakage_uw"]] for row in arguments.earlier_rows])
    lines += ["", "Inputs", "------", ""]
    for title, paths in (("Cell LEFs", arguments.lef), ("Typical Liberty", arguments.liberty),
                         ("SRAM LEFs", arguments.macro_lef), ("SRAM Liberty", arguments.macro_liberty)):
        lines.append(f"- {title}: " + ", ".join(f"``{shown_path(path)}``" for path in paths))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--closed-def", required=True, help="DEF of the closed point (ECO stage)")
    parser.add_argument("--closed-label", required=True, help="commit and run of the closed point")
    parser.add_argument("--recovered-def", required=True, help="DEF of the point after Vt recovery")
    parser.add_argument("--recovered-label", required=True, help="commit and run of the recovered point")
    parser.add_argument("--eco-def", help="DEF of a metal-only ECO on the recovered point")
    parser.add_argument("--eco-label", help="release, commit and run of that ECO")
    parser.add_argument("--spares", required=True, help="pattern of the spare cells' instance names")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical (TT) cell Liberty files")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="SRAM macro LEFs")
    parser.add_argument("--macro-liberty", nargs="+", required=True, help="SRAM macro Liberty files")
    parser.add_argument("--slvt-max", type=float, required=True, help="percent of logic cells")
    parser.add_argument("--rvt-min", type=float, required=True, help="percent of logic cells")
    parser.add_argument("--earlier", help="TSV of earlier releases' points, shown for comparison")
    parser.add_argument("--out", default="runs/vt_report.rst")
    arguments = parser.parse_args()

    arguments.earlier_rows = []
    if arguments.earlier:
        columns = ["release", "commit", "point", "cells", "slvt_pct", "lvt_pct", "rvt_pct", "leakage_uw"]
        try:
            with open(arguments.earlier) as table:
                lines = [line.rstrip("\n") for line in table if line.strip() and not line.startswith("#")]
        except OSError as error:
            raise InputError(f"earlier releases: {error}")
        if not lines or lines[0].split("\t") != columns:
            raise InputError(f"{arguments.earlier}: the header must be {' '.join(columns)}")
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != len(columns) or not fields[3].isdigit() or not all(
                    re.fullmatch(r"\d+\.\d+", value) for value in fields[4:]):
                raise InputError(f"{arguments.earlier}: line not understood: {line}")
            arguments.earlier_rows.append(dict(zip(columns, fields)))

    if bool(arguments.eco_def) != bool(arguments.eco_label):
        raise InputError("an ECO point needs both --eco-def and --eco-label")
    for label in (arguments.closed_label, arguments.recovered_label) + ((arguments.eco_label,) if arguments.eco_def else ()):
        if not label.strip():
            raise InputError("empty label: name the commit and run of each point")
    areas = read_lefs(arguments.lef + arguments.macro_lef)
    macros = lef_macros(arguments.macro_lef)
    leakage = {}
    conditions = {}
    for path in arguments.liberty + arguments.macro_liberty:
        if not os.path.isfile(path):
            raise InputError(f"no Liberty {path}")
        cells, condition = liberty_leakage(path)
        leakage.update(cells)
        conditions.setdefault(condition, []).append(path)
    if len(conditions) != 1:
        raise InputError("Liberty files of different conditions, not one typical corner: " + "; ".join(
            f"{voltage:g} V {temperature:g} C in {len(paths)} files" for (voltage, temperature), paths in
            sorted(conditions.items())))
    arguments.conditions = next(iter(conditions))
    missing = sorted(macro for macro in macros if macro not in leakage)
    if missing:
        raise InputError(f"SRAM macros without a leakage figure in the macro Liberty: {' '.join(missing)}")

    failures = []
    points = []
    chosen = [("closed", arguments.closed_def, arguments.closed_label),
              ("recovered", arguments.recovered_def, arguments.recovered_label)]
    if arguments.eco_def:
        chosen.append(("metal ECO", arguments.eco_def, arguments.eco_label))
    for name, path, label in chosen:
        points.append((name, label.strip(), path,
                       point_figures(path, arguments.spares, areas, leakage, macros, failures)))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    text = report(points, arguments)
    directory = os.path.dirname(arguments.out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(arguments.out + ".new", "w") as out:
        out.write(text)
    os.replace(arguments.out + ".new", arguments.out)
    for name, _, _, figures in points:
        logic = figures["logic"]
        cells = sum(row["cells"] for row in logic.values())
        power = sum(row["leakage"] for row in logic.values())
        print(f"{name}: {cells} logic cells, SLVT {share(logic['SLVT']['cells'], cells):.1f}%,"
              f" RVT {share(logic['RVT']['cells'], cells):.1f}%, {power:.2f} uW typical leakage;"
              f" {sum(row['cells'] for row in figures['spares'].values())} of them spares;"
              f" {figures['sram']['cells']} SRAM macros, {figures['sram']['leakage']:.1f} uW (estimate)")
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"FAIL {error}")
        sys.exit(1)
