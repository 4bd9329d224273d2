#!/usr/bin/env python3
"""Workload power of a sign-off run by part, by unit and by clock gate."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

from buffer_census import KINDS as REPAIR_KINDS
from netlist import Netlist

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^fakeram")
GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_PINS = ("CLK", "clk")
SPARE = re.compile(r"^spare_")
CLOCK_TREE = re.compile(r"^clkbuf_")
TOP_REGISTER = re.compile(r"^[A-Za-z]\w*(\[\d+\])?\$_")

PART_ORDER = [
    "SRAM macros (estimate)",
    "clock tree buffers and inverters",
    "clock gates",
    "registers",
    "combinational logic",
] + [f"repair buffers, {kind}" for kind, _ in REPAIR_KINDS] + [
    "spare cells",
    "fillers and taps",
]


def fail(message):
    raise ValueError(message)


def read_instances(path):
    rows = []
    seen = set()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: header is {header}, not {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path} line {number}: {len(fields)} of {len(HEADER)} fields")
            name, cell = fields[:2]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number}: a power is not a number: {line.strip()}")
            # Internal power can be slightly negative where the Liberty tables are
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path} line {number}: a power is not finite")
            if switching < 0 or leakage < 0:
                fail(f"{path} line {number}: negative switching or leakage power")
            # The tool rounds its sums to about seven digits
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                fail(f"{path} line {number}: {name} total {total} is not the sum of its parts")
            if name in seen:
                fail(f"{path} line {number}: {name} listed twice")
            seen.add(name)
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    applying = False
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            if not line.strip():
                continue

            # The file ends with the loop that hands the values to the timer
            if line.startswith("foreach "):
                applying = True
            if applying:
                if "::so::activity(" in line and line.startswith("set "):
                    fail(f"{path} line {number}: a value after the loop that applies them")
                continue

            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {number}: not read: {line.strip()[:80]}")
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[key] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {number}: rate or duty is not a number")
    if not activity or not applying:
        fail(f"{path}: no activity, or no loop that applies it")
    return activity


def stem(name):
    """Instance name with its indices wildcarded, bit index dropped."""
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\d+", "*", name)


class Clocks:
    """Clock network traced back from every clock pin through buffers,
    inverters and gates to a port."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.network = set()
        self.root = {}
        self.gate = {}
        self.tied = []
        for name, (master, pins) in netlist.instances.items():
            if GATE.match(master):
                continue
            pin = next((pin for pin in CLOCK_PINS if pin in pins), None)
            if pin is None:
                continue
            if not (REGISTER.match(master) or MACRO.match(master)):
                fail(f"{name}: a {master} with a clock pin is neither a register nor a macro")
            found = self.trace(pins[pin])
            if found is None:
                self.tied.append(name)
                continue
            self.root[name], self.gate[name] = found

    def trace(self, net):
        gate = None
        path = []
        while True:
            if net in self.netlist.ports:
                self.network.update(path)
                return net, gate
            driver = self.netlist.driver.get(net)
            if driver is None:
                fail(f"clock net {net} has no driver")
            name, _ = driver
            master, pins = self.netlist.instances[name]
            if master.startswith("TIE"):
                if path:
                    fail(f"clock path through {' '.join(path)} is tied off at {name}")
                return None
            if GATE.match(master):
                gate = gate or name
                net = pins["CLK"]
            elif re.match(r"^(BUF|INV|CKINV|HB)", master) and "A" in pins:
                net = pins["A"]
            else:
                fail(f"clock net {net} is driven by {name}, a {master}, which the trace does not pass")
            path.append(name)


def part_of(name, master, clocks):
    if PHYSICAL.match(master):
        return "fillers and taps"
    if MACRO.match(master):
        return "SRAM macros (estimate)"
    if SPARE.match(name):
        return "spare cells"
    if name in clocks.network:
        return "clock gates" if GATE.match(master) else "clock tree buffers and inverters"

    # A tree buffer left without loads is still the tree's
    if CLOCK_TREE.match(name):
        return "clock tree buffers and inverters"
    if GATE.match(master):
        fail(f"{name}: a clock gate off the clock network")
    if REGISTER.match(master):
        return "registers"
    for kind, pattern in REPAIR_KINDS:
        if pattern.match(name):
            return f"repair buffers, {kind}"
    return "combinational logic"


def named_unit(name, part):
    """Unit or kind from the name, or None for synthesized logic."""
    if name.startswith("u_"):
        return name.split(".")[0]
    if part == "registers" and TOP_REGISTER.match(name):
        return "top-level registers"
    if part == "fillers and taps":
        return "fillers and taps"
    if part == "spare cells":
        return "spare cells"
    if part == "clock tree buffers and inverters":
        return "clock tree buffers"
    if part.startswith("repair buffers"):
        return part
    return None


def attribute(netlist, units):
    """Unit of each unnamed cell from what its outputs feed: the named cells
    at the end of its fan-out cone, passing through unnamed cells and repair
    buffers. Cells whose cone ends in several units get a row of their own."""
    passing = {name for name, unit in units.items() if unit is None or unit.startswith("repair buffers")}
    order = []
    state = {}
    for start in passing:
        if start in state:
            continue
        stack = [(start, iter(loads_of(netlist, start)))]
        state[start] = 1
        while stack:
            name, pending = stack[-1]
            for load in pending:
                if load in passing:
                    if state.get(load) == 1:
                        fail(f"combinational loop through {name} and {load}")
                    if load not in state:
                        state[load] = 1
                        stack.append((load, iter(loads_of(netlist, load))))
                        break
            else:
                state[name] = 2
                order.append(name)
                stack.pop()

    reached = {}
    for name in order:
        ends = set()
        for load in loads_of(netlist, name):
            if load == "":
                ends.add("output ports")
            elif load in passing:
                ends |= reached[load]
            elif units.get(load) not in (None, "spare cells"):
                ends.add(units[load])
        reached[name] = frozenset(ends)
    return reached


def loads_of(netlist, name):
    master, pins = netlist.instances[name]
    for pin, net in pins.items():
        if pin not in netlist.outputs[master]:
            continue
        if netlist.ports.get(net) == "output":
            yield ""
        for load, _ in netlist.loads.get(net, []):
            yield load


def add_buses(netlist):
    """Bit nets of the bus pins that the netlist reader leaves whole (the
    macros' address, data and output buses)."""
    for name, (master, pins) in netlist.instances.items():
        for pin, value in pins.items():
            if not value.startswith("{"):
                continue
            for net in value.strip("{}").split(","):
                net = net.strip().lstrip("\\")
                if not net or net.startswith("1'b"):
                    continue
                if pin in netlist.outputs[master]:
                    netlist.driver[net] = (name, pin)
                else:
                    netlist.loads.setdefault(net, []).append((name, pin))


def milliwatts(values):
    return [1e3 * math.fsum(column) for column in zip(*values)] if values else [0.0] * 4


def table(title, columns, rows):
    print(f"\n{title}")
    print("\t".join(columns))
    for row in rows:
        print("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row))


def report(rows, activity, netlist, held):
    # Netlist and power table hold the same cells
    listed = {name for name, *_ in rows}
    missing = sorted(name for name in netlist.instances if name not in listed)
    if missing:
        fail(f"{len(missing)} netlist cells have no power line, first {missing[0]}")
    for name, cell, *_ in rows:
        if name in netlist.instances:
            if netlist.master(name) != cell:
                fail(f"{name} is a {cell} in the power table and a {netlist.master(name)} in the netlist")
        elif not PHYSICAL.match(cell):
            fail(f"{name}, a {cell}, is not in the netlist")

    clocks = Clocks(netlist)
    power = {name: (internal, switching, leakage) for name, _, internal, switching, leakage, _ in rows}
    grand = milliwatts(list(power.values()))
    grand_total = sum(grand[:3])
    listed_total = 1e3 * math.fsum(row[5] for row in rows)
    if abs(grand_total - listed_total) > 1e-6 * listed_total:
        fail(f"sum of parts {grand_total:.6f} mW against the listed totals {listed_total:.6f} mW")

    # By part
    parts = defaultdict(list)
    part = {}
    for name, cell, *_ in rows:
        part[name] = part_of(name, cell, clocks)
        parts[part[name]].append(power[name])
    unknown = set(parts) - set(PART_ORDER)
    if unknown:
        fail(f"parts without a row: {' '.join(sorted(unknown))}")
    print(f"\ninstances: {len(rows)}, in the netlist: {len(netlist.instances)}")
    negative = [name for name, _, internal, *_ in rows if internal < 0]
    if negative:
        print(f"negative internal power: {len(negative)} cells, "
              f"{1e3 * math.fsum(power[name][0] for name in negative):.3g} mW, first {negative[0]}")
    print(f"total: {grand_total:.3f} mW (internal {grand[0]:.3f}, switching {grand[1]:.3f}, leakage {grand[2]:.3f})")
    summed = []
    lines = []
    for name in PART_ORDER:
        internal, switching, leakage = milliwatts(parts.get(name, []))
        total = internal + switching + leakage
        summed.append(total)
        lines.append([name, len(parts.get(name, [])), internal, switching, leakage, total, 100 * total / grand_total])
    lines.append(["total", len(rows), grand[0], grand[1], grand[2], grand_total, 100.0])
    table("By part (mW)", ["part", "cells", "internal", "switching", "leakage", "total", "share_pct"], lines)
    if abs(math.fsum(summed) - grand_total) > 1e-6 * grand_total:
        fail(f"the parts add up to {math.fsum(summed):.6f} mW, the instances to {grand_total:.6f} mW")
    print(f"clock network: traced back from {len(clocks.root)} clock pins of registers and macros "
          f"to the ports {' '.join(sorted(set(clocks.root.values())))}; "
          f"{len(clocks.tied)} clock pins tied off")
    named_clock = {name for name in netlist.instances if CLOCK_TREE.match(name)}
    traced = {name for name in clocks.network if not GATE.match(netlist.master(name))}
    print(f"clock tree names: {len(named_clock)} clkbuf_ cells, {len(traced - named_clock)} traced buffers "
          f"without that name, {len(named_clock - traced)} off the traced network: "
          f"{' '.join(sorted(named_clock - traced)[:10]) or 'none'}")

    # By unit
    units = {name: named_unit(name, part[name]) for name in power}
    reached = attribute(netlist, units)
    rows_of = defaultdict(lambda: [[], []])
    sram = defaultdict(float)
    for name in power:
        if part[name] == "SRAM macros (estimate)":
            sram[units[name]] += 1e3 * sum(power[name])
        unit = units[name]
        if unit is None:
            ends = reached.get(name, frozenset())
            if ends == {"output ports"}:
                rows_of["logic to output ports only"][0].append(power[name])
            elif len(ends) == 1:
                rows_of[next(iter(ends))][1].append(power[name])
            elif not ends:
                rows_of["logic without loads"][0].append(power[name])
            else:
                rows_of["logic feeding several units"][0].append(power[name])
        else:
            rows_of[unit][0].append(power[name])
    lines = []
    for unit, (named, traced) in rows_of.items():
        internal, switching, leakage = milliwatts(named + traced)
        total = internal + switching + leakage
        traced_total = sum(milliwatts(traced)[:3])
        lines.append([unit, len(named), len(traced), internal, switching, leakage, total, traced_total,
                      sram[unit], 100 * total / grand_total])
    lines.sort(key=lambda line: (not line[0].startswith("u_") and line[0] != "top-level registers", -line[6]))
    if abs(math.fsum(line[6] for line in lines) - grand_total) > 1e-6 * grand_total:
        fail("the units do not add up to the total")
    lines.append(["total", sum(line[1] for line in lines), sum(line[2] for line in lines), grand[0], grand[1],
                  grand[2], grand_total, sum(line[7] for line in lines), sum(sram.values()), 100.0])
    table("By unit (mW); cells by name and by fan-out cone", ["unit", "cells_named", "cells_by_fanout",
          "internal", "switching", "leakage", "total", "of_which_by_fanout", "of_which_sram_estimate",
          "share_pct"], lines)

    # Repair buffers by the unit that their fan-out reaches
    repairs = defaultdict(list)
    for name in power:
        if part[name].startswith("repair buffers"):
            ends = reached.get(name, frozenset())
            reach = next(iter(ends)) if len(ends) == 1 else ("several units" if ends else "no loads")
            repairs[(part[name], reach)].append(power[name])
    lines = [[kind, reach, len(members)] + milliwatts(members) + [sum(milliwatts(members))]
             for (kind, reach), members in repairs.items()]
    lines.sort(key=lambda line: (PART_ORDER.index(line[0]), -line[6]))
    table("Repair buffers by the unit that their fan-out reaches (mW)",
          ["kind", "reaches", "cells", "internal", "switching", "leakage", "total"], lines)

    gates(activity, netlist, clocks, power, held)


def duty(activity, key):
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


def output_change(activity, netlist, name, frequency):
    """Output transitions of a register per cycle of its clock."""
    outputs = sorted(netlist.outputs[netlist.master(name)])
    if len(outputs) != 1:
        fail(f"{name}: {len(outputs)} outputs")
    return duty(activity, f"{name}.{outputs[0]}")[0] / frequency


def gates(activity, netlist, clocks, power, held):
    frequency = {root: duty(activity, root)[0] / 2 for root in set(clocks.root.values())}
    active = {name: sum(power[name][:2]) * 1e3 for name in power}

    # Cells and tree below each gate
    below = defaultdict(list)
    for name, gate in clocks.gate.items():
        below[gate].append(name)
    tree_below = defaultdict(list)
    for name in clocks.network:
        if not GATE.match(netlist.master(name)):
            tree_below[first_gate_above(netlist, name)].append(name)
    gate_names = sorted(name for name in clocks.network if GATE.match(netlist.master(name)))
    every_gate = sorted(name for name in netlist.instances if GATE.match(netlist.master(name)))
    if gate_names != every_gate:
        fail(f"{len(every_gate) - len(gate_names)} clock gates feed no register or macro")

    # Gates one by one
    lines = []
    groups = defaultdict(list)
    for gate in gate_names:
        enable_rate, enable_duty = duty(activity, f"{gate}.ENA")
        scan_duty = duty(activity, f"{gate}.SE")[1]
        sinks = below[gate]
        if not sinks:
            fail(f"{gate} gates only other gates")
        root = clocks.root[sinks[0]]
        registers = [name for name in sinks if REGISTER.match(netlist.master(name))]
        macros = [name for name in sinks if MACRO.match(netlist.master(name))]
        changes = [output_change(activity, netlist, name, frequency[root]) for name in registers]
        stems = defaultdict(int)
        for name in sinks:
            stems[stem(name)] += 1
        gated = " ".join(f"{key} ({count})" for key, count in sorted(stems.items(), key=lambda item: -item[1]))
        line = [gate, netlist.master(gate), enable_duty, enable_rate / frequency[root], scan_duty,
                len(registers), len(macros), sum(changes) / len(changes) if changes else float("nan"),
                active[gate], sum(active[name] for name in tree_below[gate]), sum(active[name] for name in sinks),
                gated]
        lines.append(line)
        groups[stem(gate)].append(line)
    table("Clock gates: enable (ENA) and scan enable (SE) duty, ENA transitions per cycle, gated registers "
          "and their mean output transitions per cycle, internal and switching power of the gate, of the tree "
          "below it and of the gated cells (mW)",
          ["gate", "cell", "ena_duty", "ena_per_cycle", "se_duty", "registers", "macros", "q_per_cycle",
           "gate_mw", "tree_mw", "gated_mw", "gated_groups"], lines)

    summary = []
    for key, members in sorted(groups.items(), key=lambda item: -sum(sum(line[8:11]) for line in item[1])):
        duties = [line[2] for line in members]
        registers = sum(line[5] for line in members)
        change = sum(line[7] * line[5] for line in members if line[5]) / registers if registers else float("nan")
        summary.append([key, len(members), min(duties), max(duties), max(line[4] for line in members), registers,
                        sum(line[6] for line in members), change, sum(line[8] for line in members),
                        sum(line[9] for line in members), sum(line[10] for line in members)])
    table("Clock gates by what they gate (mW)", ["gates", "count", "ena_duty_min", "ena_duty_max", "se_duty_max",
          "registers", "macros", "q_per_cycle", "gate_mw", "tree_mw", "gated_mw"], summary)
    print(f"clock tree above the gates and to ungated cells: {len(tree_below[None])} cells, "
          f"{sum(active[name] for name in tree_below[None]):.3f} mW internal and switching")

    # Registers by group, against the cycles in which their clock runs
    registers = defaultdict(list)
    for name, gate in clocks.gate.items():
        if REGISTER.match(netlist.master(name)):
            registers[stem(name)].append(name)
    lines = []
    for key, members in registers.items():
        gate_stems = sorted(set(stem(clocks.gate[name]) if clocks.gate[name] else "none" for name in members))
        clocked = []
        changes = []
        for name in members:
            gate = clocks.gate[name]
            clocked.append(duty(activity, f"{gate}.ENA")[1] if gate else 1.0)
            changes.append(output_change(activity, netlist, name, frequency[clocks.root[name]]))
        holding = [name for name, on, change in zip(members, clocked, changes) if on > 0 and change / on < held]
        lines.append([key, " ".join(gate_stems), len(members), sum(clocked) / len(members),
                      sum(changes) / len(members), sum(active[name] for name in members), len(holding),
                      math.fsum(active[name] for name in holding)])
    lines.sort(key=lambda line: -line[5])
    lines.append(["total", "", sum(line[2] for line in lines), float("nan"), float("nan"),
                  sum(line[5] for line in lines), sum(line[6] for line in lines), sum(line[7] for line in lines)])
    table(f"Registers by group: fraction of cycles clocked, output transitions per cycle, internal and switching "
          f"power, and the registers whose output changes in under {held:g} of the cycles in which they are "
          f"clocked (mW)", ["group", "gate", "registers", "clocked", "q_per_cycle", "mw", "holding", "holding_mw"],
          lines)


def first_gate_above(netlist, name):
    master, pins = netlist.instances[name]
    net = pins["CLK"] if GATE.match(master) else pins["A"]
    while net not in netlist.ports:
        driver = netlist.driver[net][0]
        master, pins = netlist.instances[driver]
        if GATE.match(master):
            return driver
        net = pins["A"]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--netlist", help="netlist that sign-off read (default: its layout/final.v)")
    parser.add_argument("--held", type=float, default=0.15,
                        help="output changes per clocked cycle under which a register counts as holding")
    arguments = parser.parse_args()

    try:
        paths = {
            "instances": os.path.join(arguments.signoff, "power", "instances.tsv"),
            "activity": os.path.join(arguments.signoff, "activity", "activity.tcl"),
            "netlist": arguments.netlist or os.path.join(arguments.signoff, "layout", "final.v"),
        }
        for kind, path in paths.items():
            if not os.path.isfile(path):
                fail(f"no {kind} file {path}")
        rows = read_instances(paths["instances"])
        activity = read_activity(paths["activity"])
        netlist = Netlist(paths["netlist"], arguments.lef)
        add_buses(netlist)
        for kind, path in paths.items():
            print(f"{kind}: {path}")
        report(rows, activity, netlist, arguments.held)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        print("POWER PARTS FAIL")
        return 1
    print("\nPOWER PARTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
