#!/usr/bin/env python3
"""Copy of the netlist or the RTL with the reset of one control register taken out."""

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from netlist import Netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["netlist", "rtl"])
parser.add_argument("--netlist")
parser.add_argument("--lef", nargs="+")
parser.add_argument("--register", default="u_out.out_valid$_SDFF_PP0_")
parser.add_argument("--reset-cell", default="u_reset_sync_core.u_bypass")
parser.add_argument("--rtl", nargs="+")
parser.add_argument("--module-file", default="ebu_out.v")
parser.add_argument("--line", default="out_valid <= 1'b0;")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# RTL: the register's line in its reset branch deleted
if arguments.kind == "rtl":
    if arguments.module_file not in [os.path.basename(path) for path in arguments.rtl]:
        sys.exit(f"no {arguments.module_file} among the RTL files")
    os.makedirs(arguments.out, exist_ok=True)
    for path in arguments.rtl:
        target = os.path.join(arguments.out, os.path.basename(path))
        if os.path.basename(path) != arguments.module_file:
            shutil.copyfile(path, target)
            continue
        with open(path) as source:
            lines = source.readlines()
        kept = [line for line in lines if line.strip() != arguments.line]
        if len(lines) - len(kept) != 1:
            sys.exit(f"{path}: '{arguments.line}' found {len(lines) - len(kept)} times, not once")
        with open(target, "w") as out:
            out.writelines(kept)
        print(f"{arguments.module_file}: '{arguments.line}' deleted")
    sys.exit(0)

netlist = Netlist(arguments.netlist, arguments.lef)
if arguments.register not in netlist.instances:
    sys.exit(f"no register {arguments.register}")

# Reset tree from the synchronizer's output, with the polarity of each net
reset_level = {}
stack = [(netlist.pin(arguments.reset_cell, "Y"), 1)]
while stack:
    net, active = stack.pop()
    if net in reset_level:
        continue
    reset_level[net] = active
    for name, pin in netlist.loads.get(net, []):
        master = netlist.master(name)
        if pin == "A" and re.match(r"(BUF|HB|INV)", master):
            stack.append((netlist.pin(name, "Y"), active ^ master.startswith("INV")))

# Netlist: the nearest gate of the D cone with a pin on the reset tree gets
# that pin tied to the inactive level
frontier = [netlist.pin(arguments.register, "D")]
seen = set()
while frontier:
    following = []
    for net in frontier:
        if net in seen or net in reset_level:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        name, _ = driver
        master, pins = netlist.instances[name]
        if re.match(r"(SDF|DFF|ICG|fakeram)", master):
            continue
        for pin, input_net in pins.items():
            if pin in netlist.outputs[master]:
                continue
            if input_net in reset_level:
                inactive = "1'b0" if reset_level[input_net] else "1'b1"
                with open(arguments.out, "w") as out:
                    out.write(netlist.with_pins({(name, pin): inactive}))
                print(f"{arguments.register}: pin {pin} of {name} ({master}) tied to {inactive} in place of {input_net}")
                sys.exit(0)
            following.append(input_net)
    frontier = following
sys.exit(f"no reset found in the D cone of {arguments.register}")
