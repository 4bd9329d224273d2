#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist from scan_in to scan_out."""

import argparse
import fnmatch
import sys

from netlist import Netlist

# Cells that pass the shift data on, and whether they invert it
PASS_THROUGH = {"BUF": 0, "HB1": 0, "HB2": 0, "HB3": 0, "HB4": 0, "INV": 1, "CKINV": 1}


def pass_kind(master):
    for prefix, inverts in PASS_THROUGH.items():
        if master.startswith(prefix):
            return inverts
    return None


def is_scan_flop(master):
    return master.startswith("SDF")


def is_spare_flop(netlist, name):
    """A spare flop stays off the chains, its scan input on a tie cell's net."""
    if not fnmatch.fnmatchcase(name, "spare_*"):
        return False
    driver = netlist.driver.get(netlist.pin(name, "SI"))
    return driver is not None and netlist.master(driver[0]).startswith("TIE")


def clock_source(netlist, net, cache):
    """Clock port behind a clock net, through buffers, inverters and clock gates."""
    seen = []
    while net not in cache:
        seen.append(net)
        if netlist.ports.get(net) == "input":
            cache[net] = net
            break
        driver = netlist.driver.get(net)
        if driver is None or len(seen) > 200:
            cache[net] = None
            break
        name, _ = driver
        master = netlist.master(name)
        if master.startswith("ICG"):
            net = netlist.pin(name, "CLK")
        elif pass_kind(master) is not None:
            net = netlist.pin(name, "A")
        else:
            cache[net] = None
            break
    for item in seen:
        cache[item] = cache[net]
    return cache[net]


def forward(netlist, net):
    """Scan inputs and ports reached from a net through pass cells, with parity."""
    found = []
    stack = [(net, 0)]
    visited = set()
    while stack:
        net, parity = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if netlist.ports.get(net) == "output":
            found.append(("port", net, parity))
        for name, pin in netlist.loads.get(net, []):
            master = netlist.master(name)
            if is_scan_flop(master) and pin == "SI":
                found.append(("flop", name, parity))
            elif pin == "A" and pass_kind(master) is not None:
                output = netlist.pin(name, "Y")
                if output:
                    stack.append((output, parity ^ pass_kind(master)))
    return found


def backward(netlist, net):
    """The flop whose output reaches a net through pass cells, with parity."""
    parity = 0
    for _ in range(200):
        if netlist.ports.get(net) == "input":
            return ("port", net, parity)
        driver = netlist.driver.get(net)
        if driver is None:
            return ("none", net, parity)
        name, pin = driver
        master = netlist.master(name)
        if is_scan_flop(master):
            return ("flop", name, parity ^ (pin == "QN"))
        inverts = pass_kind(master)
        if inverts is None:
            return ("cell", name, parity)
        parity ^= inverts
        net = netlist.pin(name, "A")
    return ("none", net, parity)


def flop_output(netlist, name):
    for pin in ("QN", "Q"):
        net = netlist.pin(name, pin)
        if net:
            return net, pin == "QN"
    return None, False


def trace(netlist, chain):
    """Walk one chain. Returns its flops, inversion parity and the faults found."""
    port_in = f"scan_in[{chain}]"
    port_out = f"scan_out[{chain}]"
    flops = []
    faults = []
    parity = 0
    net = port_in
    on_chain = set()
    while True:
        reached = forward(netlist, net)
        flops_next = [item for item in reached if item[0] == "flop"]
        ports = [item for item in reached if item[0] == "port" and item[1] == port_out]
        if len(flops_next) + len(ports) > 1:
            names = " ".join(item[1] for item in flops_next + ports)
            faults.append(f"{net} fans out to several scan inputs: {names}")
            return flops, parity, faults
        if ports:
            return flops, parity ^ ports[0][2], faults
        if not flops_next:
            break
        _, name, step = flops_next[0]
        if name in on_chain:
            faults.append(f"loop at {name}")
            return flops, parity, faults
        on_chain.add(name)
        flops.append(name)
        net, inverting = flop_output(netlist, name)
        parity ^= step ^ inverting
        if net is None:
            faults.append(f"{name} has no output")
            return flops, parity, faults

    # Broken: trace back from scan_out to the break as well, so that the
    # simulation can still be run over the whole chain and see the break.
    last = flops[-1] if flops else port_in
    faults.append(f"broken after {last}: no scan input or {port_out} follows")
    tail = []
    tail_parity = 0
    net = port_out
    while True:
        kind, name, step = backward(netlist, net)
        tail_parity ^= step
        if kind != "flop" or name in on_chain:
            if kind != "port":
                faults.append(f"{port_out} traces back to {kind} {name}")
            break
        on_chain.add(name)
        tail.append(name)
        net = netlist.pin(name, "SI")
        if net is None or net.startswith("1'b"):
            faults.append(f"scan input of {name} is {net}")
            break
    flops.extend(reversed(tail))
    return flops, None, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--include", help="SystemVerilog include for the shift testbench")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.lef)
    scan_flops = {name for name, (master, _) in netlist.instances.items() if is_scan_flop(master)}
    spare_flops = {name for name in scan_flops if is_spare_flop(netlist, name)}
    scan_flops -= spare_flops
    cache = {}
    failures = []
    rows = []
    covered = set()
    for chain in range(arguments.chains):
        flops, parity, faults = trace(netlist, chain)
        clocks = {clock_source(netlist, netlist.pin(name, "CLK"), cache) for name in flops}
        if len(clocks) != 1 or None in clocks:
            faults.append(f"flops on clocks {sorted(str(clock) for clock in clocks)}")
        clock = clocks.pop() if len(clocks) == 1 else "mixed"
        covered |= set(flops)
        rows.append((chain, clock, len(flops), parity))
        failures += [f"chain {chain}: {fault}" for fault in faults]

    missing = scan_flops - covered
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")

    print(f"{'chain':>5}  {'clock':<6} {'length':>6}  inverts")
    for chain, clock, length, parity in rows:
        inverts = "?" if parity is None else ("yes" if parity else "no")
        print(f"{chain:>5}  {clock or '?':<6} {length:>6}  {inverts}")
    print(f"scan flops: {len(scan_flops)}, on chains: {len(covered & scan_flops)}")
    print(f"{len(spare_flops)} spare flops off the chains, their scan inputs on tie nets")
    for failure in failures:
        print(f"FAIL {failure}")

    if arguments.include:
        with open(arguments.include, "w") as include:
            include.write(f"// Generated by scripts/scan_chains.py from {arguments.netlist}\n")
            count = arguments.chains
            lengths = ", ".join(str(row[2]) for row in rows)
            inverts = ", ".join("1'b1" if row[3] else "1'b0" for row in rows)
            on_pclk = ", ".join("1'b1" if row[1] == "pclk" else "1'b0" for row in rows)
            include.write(f"localparam int CHAINS = {count};\n")
            include.write(f"localparam int CHAIN_LENGTH [{count}] = '{{{lengths}}};\n")
            include.write(f"localparam bit CHAIN_INVERTS [{count}] = '{{{inverts}}};\n")
            include.write(f"localparam bit CHAIN_ON_PCLK [{count}] = '{{{on_pclk}}};\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
