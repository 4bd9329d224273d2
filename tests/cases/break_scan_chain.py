#!/usr/bin/env python3
"""Copy of a gate netlist with one scan chain broken: one flop's scan input tied low."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from netlist import Netlist  # noqa: E402
from scan_chains import trace  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--chain", type=int, default=6)
parser.add_argument("--position", type=int, default=400)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

netlist = Netlist(arguments.netlist, arguments.lef)
flops, _, faults = trace(netlist, arguments.chain)
if faults or arguments.position >= len(flops):
    sys.exit(f"chain {arguments.chain} is not whole to begin with: {faults}")

flop = flops[arguments.position]
with open(arguments.out, "w") as out:
    out.write(netlist.with_pins({(flop, "SI"): "1'b0"}))
print(f"chain {arguments.chain}: scan input of {flop} (position {arguments.position}) tied low")
