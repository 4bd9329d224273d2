#!/usr/bin/env python3
"""Names that the hand-off views of two blocks both define, beyond the kit's cells and macros."""

import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")


class ViewError(Exception):
    """A view that is missing or that gives no names."""


def read_text(path):
    try:
        with open(path, errors="replace") as source:
            return source.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}") from error


def netlist_modules(path):
    return re.findall(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", read_text(path), re.M)


def lef_names(path):
    """Macros, vias and sites that a LEF defines."""
    text = read_text(path)
    names = re.findall(r"^\s*MACRO\s+(\S+)\s*$", text, re.M)
    names += re.findall(r"^VIA\s+(\S+)(?:\s+DEFAULT|\s+GENERATED)?\s*$", text, re.M)
    names += re.findall(r"^SITE\s+(\S+)\s*$", text, re.M)
    return names


def liberty_names(path):
    """The library's name and its cells."""
    text = read_text(path)
    libraries = re.findall(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    return libraries, cells


def gds_structures(path):
    """Every structure of a GDS and its top cells."""
    import klayout.db

    if not os.path.isfile(path):
        raise ViewError(f"no file {path}")
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ViewError(f"cannot read {path}: {error}") from error
    return [cell.name for cell in layout.each_cell()], [cell.name for cell in layout.top_cells()]


def block_views(block, folder):
    """{name: set of kinds} that the block's views define, and findings on its own top names."""
    defined = {}
    findings = []
    counts = []

    def add(kind, names, path):
        if not names:
            raise ViewError(f"{path} defines no {kind}")
        for name in names:
            defined.setdefault(name, set()).add(kind)
        counts.append(f"{kind} {len(set(names))}")

    netlist = os.path.join(folder, f"{block}.v")
    modules = netlist_modules(netlist)
    add("netlist module", modules, netlist)
    if block not in modules:
        findings.append(f"{block}: {netlist} has no module {block}")

    lef = os.path.join(folder, f"{block}.lef")
    lef_defined = lef_names(lef)
    add("LEF macro or via", lef_defined, lef)
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$", read_text(lef), re.M)
    if macros != [block]:
        findings.append(f"{block}: {lef} defines the macros {macros}, not {block} alone")

    libraries = []
    cells = []
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, f"{block}_{mode}_{corner}.lib")
            library, cell = liberty_names(path)
            if not library or not cell:
                raise ViewError(f"{path} has no library or no cell")
            if cell != [block]:
                findings.append(f"{block}: {path} holds the cells {cell}, not {block} alone")
            libraries += library
            cells += cell
    add("Liberty library", libraries, folder)
    add("Liberty cell", cells, folder)

    gds = os.path.join(folder, f"{block}.gds")
    structures, tops = gds_structures(gds)
    add("GDS structure", structures, gds)
    if tops != [block]:
        findings.append(f"{block}: {gds} has the top cells {tops}, not {block} alone")
    return defined, findings, ", ".join(counts)


def kit_names(lefs, gds_files):
    """Names of the kit's cells and macros, from its LEFs and cell layouts as installed."""
    names = set()
    for path in lefs:
        found = re.findall(r"^\s*MACRO\s+(\S+)\s*$", read_text(path), re.M)
        if not found:
            raise ViewError(f"the kit's LEF {path} defines no macro")
        names.update(found)
    for path in gds_files:
        structures, _ = gds_structures(path)
        if not structures:
            raise ViewError(f"the kit's GDS {path} has no structure")
        names.update(structures)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", nargs=2, action="append", required=True, metavar=("NAME", "FOLDER"),
                        help="a block and its hand-off folder")
    parser.add_argument("--kit-lef", nargs="+", required=True, help="the kit's cell and SRAM macro LEFs")
    parser.add_argument("--kit-gds", nargs="+", required=True, help="the kit's cell layouts")
    args = parser.parse_args()

    failures = []
    if len(args.block) < 2:
        failures.append("fewer than two blocks to compare")
    try:
        kit = kit_names(args.kit_lef, args.kit_gds)
        print(f"view names: the kit defines {len(kit)} cells and macros")
        blocks = {}
        for name, folder in args.block:
            defined, findings, counts = block_views(name, folder)
            blocks[name] = defined
            failures += findings
            own = sorted(set(defined) - kit)
            print(f"view names: {name} in {folder}: {counts}; {len(own)} names beyond the kit's")
    except ViewError as error:
        failures.append(str(error))
        blocks = {}

    # Every pair of blocks, every kind of name against every other
    names = sorted(blocks)
    shared = 0
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            for name in sorted((set(blocks[first]) & set(blocks[second])) - kit):
                shared += 1
                failures.append(f"{name}: defined by {first} ({', '.join(sorted(blocks[first][name]))}) "
                                f"and by {second} ({', '.join(sorted(blocks[second][name]))})")

    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"VIEW NAMES FAIL: {len(failures)} findings, {shared} names defined by two blocks")
        return 1
    print(f"VIEW NAMES PASS: {', '.join(names)} define no name in common beyond the kit's cells and macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
