#!/usr/bin/env python3
"""A copy of one block's hand-off folder that shares two names with another block, for `make view-names-bad`.

- the GDS: the first structure that carries the block's prefix takes its name
  without it, which the other block's GDS also defines (a via, such as
  VIA_VIA12);
- the netlist: a module named after the other block is added, as a
  hierarchical netlist of ebu64 would hold the units under module ebu.
The other files are links to the good ones.
"""

import argparse
import os
import shutil
import sys

import klayout.db


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--folder", required=True, help="the block's hand-off folder")
    parser.add_argument("--top", required=True, help="the block")
    parser.add_argument("--prefix", required=True, help="the prefix of the block's own GDS structures")
    parser.add_argument("--other", required=True, help="the other block's hand-off folder")
    parser.add_argument("--other-top", required=True, help="the other block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    damaged = {f"{args.top}.gds", f"{args.top}.v"}
    for name in sorted(os.listdir(args.folder)):
        if name not in damaged:
            os.symlink(os.path.abspath(os.path.join(args.folder, name)), os.path.join(args.out, name))

    # GDS: one structure renamed to the other block's name for it
    other = klayout.db.Layout()
    other.read(os.path.join(args.other, f"{args.other_top}.gds"))
    other_names = {cell.name for cell in other.each_cell()}
    layout = klayout.db.Layout()
    layout.read(os.path.join(args.folder, f"{args.top}.gds"))
    chosen = None
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        name = cell.name
        if name.startswith(args.prefix) and name[len(args.prefix):] in other_names:
            chosen = cell
            break
    if chosen is None:
        sys.exit(f"no structure {args.prefix}NAME in {args.top}.gds whose NAME {args.other_top}.gds defines")
    old = chosen.name
    chosen.name = old[len(args.prefix):]
    options = klayout.db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(os.path.join(args.out, f"{args.top}.gds"), options)

    # Netlist: a module of the other block's name
    text = open(os.path.join(args.folder, f"{args.top}.v")).read()
    with open(os.path.join(args.out, f"{args.top}.v"), "w") as netlist:
        netlist.write(text)
        netlist.write(f"\nmodule {args.other_top} (clk);\n  input clk;\nendmodule\n")
    print(f"damaged copy in {args.out}: structure {old} renamed {chosen.name} in {args.top}.gds, "
          f"module {args.other_top} added to {args.top}.v, the rest linked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
