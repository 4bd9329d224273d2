#!/usr/bin/env python3
"""Read-back check of the hand-off views, each in a fresh session.

Checks the folder that `make handoff` writes:
- the LEF abstract against the DEF: every pin on its layer and rectangle, the
  outline, the supply pins on the top layer, obstructions on every routing
  layer (scripts/handoff_pins.py);
- the same pins, with the same directions, in the LEF, the netlist and each
  of the six Liberty models (func and shift, at three corners), each named
  for its mode and corner;
- the Liberty models free of dates and paths, so that builds compare;
- in every model, setup and hold arcs of each scan input and a clock-to-output
  arc of each scan output against a clock pin;
- in each mode, every clock-to-output arc and clock tree latency faster at
  fast than at typical, and at typical than at slow;
- the three SPEF files with the same nets, each net's total capacitance within
  0.01% and its resistance within 1% (ASAP7 has one set of extraction rules);
- the SDC of each speed grade, mode and corner (GRADE_MODE_CORNER.sdc)
  self-contained (it sources nothing, names no file of the machine), with a
  comment on every exception, and in func with clk at the grade's period;
- in OpenROAD, one session each: the LEF and each mode's three models link a
  one-instance wrapper and time that mode's ports at each corner, the
  functional ones at each grade's period; the netlist links on the kit's
  libraries of each corner and reads the SDC of each grade and mode at that
  corner, with the corner's SPEF in func. Any warning or error while the
  views read is a failure (the kit's own files are read outside that).

Prints FAIL lines and ends with 'HANDOFF CHECK PASS' or 'HANDOFF CHECK FAIL'.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_budgets  # noqa: E402
import handoff_pins  # noqa: E402

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
EXCEPTIONS = ("set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_clock_groups", "set_disable_timing", "create_generated_clock")
MESSAGE = re.compile(r"\[(WARNING|ERROR|CRITICAL)\b|^(Warning|Error)\b", re.IGNORECASE)
# What the models session of each mode times: the mode's clock periods, and
# the inputs and outputs, among those with arcs against clk. In func, clk runs
# at the grade's period (None here).
MODEL_TIMING = {
    "func": {"clocks": {"clk": None, "pclk": 5000}, "inputs": r"lk_valid|lk_data\[\d+\]",
             "outputs": r"out_valid|out_data\[\d+\]"},
    "shift": {"clocks": {"clk": 10000, "pclk": 10000}, "inputs": r"scan_in\[\d+\]", "outputs": r"scan_out\[\d+\]"},
}


def netlist_ports(path, top):
    """{bit name: direction} of the top module's ports, from its declarations."""
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = words[1].split("(")[0] == top
                continue
            if not inside:
                continue
            if words[0] == "endmodule":
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports[name] = direction
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif words[0] not in ("wire", "supply0", "supply1") and not words[0].startswith("//") and ports:
                # The declarations are done once the first instance starts
                if not line.lstrip().startswith(("input", "output", "inout")):
                    break
    return ports


def liberty_model(path):
    """The library name, the cell names, the pins, the lines with a date or a path, and the number of
    timing groups of a Liberty model. Each pin is {'direction', 'clock', 'arcs'}, and each arc
    {'related', 'type', 'early', 'tables'}, with the first value of each of its tables."""
    library = None
    cells = []
    pins = {}
    unstable = []
    groups = 0
    stack = []
    pin = arc = None
    for line in open(path):
        text = line.strip()
        if re.match(r"(date|revision)\s*:", text) or re.search(r"(^|[\s\"(])/(tmp|var|work|home|root|opt|usr)/", text):
            unstable.append(text)
        header = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{$", text)
        if header:
            kind, name = header.groups()
            stack.append(kind)
            if kind == "library":
                library = name
            elif kind == "cell":
                cells.append(name)
            elif kind == "pin":
                pin = pins[name] = {"direction": None, "clock": False, "arcs": []}
            elif kind == "timing" and pin is not None:
                arc = {"related": None, "type": "combinational", "early": False, "tables": {}}
                groups += 1
            continue
        if text.startswith("}"):
            kind = stack.pop() if stack else None
            if kind == "timing" and arc is not None:
                pin["arcs"].append(arc)
                arc = None
            elif kind == "pin":
                pin = None
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
        if arc is not None and stack and stack[-1] != "timing" and text.startswith("values("):
            number = re.match(r"values\(\s*\"\s*([-+\d.eE]+)", text)
            if number and stack[-1] not in arc["tables"]:
                arc["tables"][stack[-1]] = float(number.group(1))
        elif arc is not None and attribute:
            key, value = attribute.groups()
            if key == "related_pin":
                arc["related"] = value
            elif key == "timing_type":
                arc["type"] = value
            elif key == "sdf_cond":
                # The writer puts early times in the groups with an sdf_cond
                arc["early"] = True
        elif pin is not None and attribute:
            key, value = attribute.groups()
            if key == "direction":
                pin["direction"] = value
            elif key == "clock":
                pin["clock"] = value == "true"
    if stack:
        unstable.append(f"{len(stack)} groups left open at the end of the file")
    return library, cells, pins, unstable, groups


def scan_findings(pins, name):
    """Findings where a scan port lacks its arcs, and a figure: each scan_in needs a setup and a hold
    arc, and each scan_out a clock-to-output arc, against one clock pin of the model."""
    findings = []
    clocks = {pin for pin, values in pins.items() if values["clock"]}
    counted = {}
    for pin, values in sorted(pins.items()):
        if not re.fullmatch(r"scan_(in|out)\[\d+\]", pin):
            continue
        arcs = [arc for arc in values["arcs"] if arc["related"] in clocks]
        if pin.startswith("scan_in"):
            setup = {arc["related"] for arc in arcs if arc["type"].startswith("setup_")}
            hold = {arc["related"] for arc in arcs if arc["type"].startswith("hold_")}
            if not setup & hold:
                findings.append(f"{name}: {pin} has no setup and hold arc against one clock "
                                f"(setup against {sorted(setup)}, hold against {sorted(hold)})")
                continue
            clock = sorted(setup & hold)[0]
        else:
            edges = {arc["related"] for arc in arcs if arc["type"] in ("rising_edge", "falling_edge")}
            if not edges:
                findings.append(f"{name}: {pin} has no clock-to-output arc")
                continue
            clock = sorted(edges)[0]
        key = (pin.split("[")[0], clock)
        counted[key] = counted.get(key, 0) + 1
    figure = ", ".join(f"{count} {port} against {clock}" for (port, clock), count in sorted(counted.items()))
    return findings, f"{name}: scan arcs: {figure or 'none'}"


def latest(arcs, types):
    """The latest first-entry delay of the late arcs of these types, or None."""
    values = [value for arc in arcs if arc["type"] in types and not arc["early"]
              for table, value in arc["tables"].items() if table in ("cell_rise", "cell_fall")]
    return max(values) if values else None


def corner_findings(models, mode):
    """Findings where a mode's models do not slow down from fast to slow, and figures. Every
    clock-to-output delay and clock tree latency must be lower at fast than at typical, and at
    typical than at slow, so that no model carries another corner's delays."""
    findings = []
    delays = {}
    for corner, pins in models.items():
        for pin, values in pins.items():
            if values["direction"] == "output":
                delay = latest(values["arcs"], ("rising_edge", "falling_edge"))
                kind = "clock-to-output"
            elif values["clock"]:
                delay = latest(values["arcs"], ("max_clock_tree_path",))
                kind = "clock tree latency"
            else:
                continue
            if delay is not None:
                delays.setdefault((pin, kind), {})[corner] = delay
    order = list(CORNERS)
    for (pin, kind), by_corner in sorted(delays.items()):
        # A pin missing from a model is the pin check's finding
        if not all(pin in pins for pins in models.values()):
            continue
        if len(by_corner) != len(order):
            findings.append(f"lib_{mode}: {pin} has a {kind} arc at {', '.join(c for c in order if c in by_corner)} only")
            continue
        for slower, faster in zip(order, order[1:]):
            if not by_corner[faster] < by_corner[slower]:
                findings.append(f"lib_{mode}: {pin} {kind} {by_corner[faster]:.1f} ps at {faster} "
                                f"is not below {by_corner[slower]:.1f} ps at {slower}")
    figures = []
    groups = {"scan_out": r"scan_out\[\d+\]", "out_data": r"out_data\[\d+\]", "clk": r"clk"}
    for label, pattern in groups.items():
        ranges = []
        for corner in order:
            values = [by_corner[corner] for (pin, kind), by_corner in delays.items()
                      if re.fullmatch(pattern, pin) and corner in by_corner]
            if values:
                spread = f"{min(values):.1f}" if len(values) == 1 else f"{min(values):.1f} to {max(values):.1f}"
                ranges.append(f"{spread} ps at {corner}")
        kind = "clock tree latency" if label == "clk" else "clock-to-output"
        if ranges:
            figures.append(f"lib_{mode}: {label} {kind} {', '.join(ranges)}")
    return findings, figures


def spef_nets(path):
    """{net: (total capacitance, sum of resistances)} and the leading comment lines of a SPEF."""
    nets = {}
    comments = []
    net = None
    resistances = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("//") and not nets and net is None:
                comments.append(line.rstrip())
            elif line.startswith("*D_NET"):
                words = line.split()
                net, capacitance, resistance, resistances = words[1], float(words[2]), 0.0, False
            elif net is None:
                continue
            elif line.startswith("*RES"):
                resistances = True
            elif line.startswith("*END"):
                nets[net] = (capacitance, resistance)
                net = None
            elif line.startswith("*"):
                resistances = False
            elif resistances:
                words = line.split()
                if len(words) == 4:
                    resistance += float(words[3])
    return nets, comments


def spef_findings(paths, tolerances=(1e-4, 1e-2)):
    """Findings where the corners' SPEF carry other parasitics, and a figure. A net's total capacitance
    may differ by 0.01%, the sum of its resistances by 1%: where the extraction attaches a pin at
    another node of the same wire, the sum of the pieces changes a little. Release 2.0's layout had
    one net 0.19% apart (1,543.8 against 1,540.9 ohm, the same capacitance), while another set of
    extraction rules moves every net by several percent."""
    findings = []
    parsed = {corner: spef_nets(path) for corner, path in paths.items()}
    for corner, (_, comments) in parsed.items():
        if not any("one set of extraction rules" in line for line in comments):
            findings.append(f"spef_{corner}: no comment that says why the corners' SPEF are alike")
    reference, (base, _) = next(iter(parsed.items()))
    figure = []
    for corner, (nets, _) in parsed.items():
        if corner == reference:
            continue
        if set(nets) != set(base):
            findings.append(f"spef: the corners' SPEF differ: {len(set(nets) ^ set(base))} nets only in {reference} or {corner}")
            continue
        differ = 0
        worst = [0.0, 0.0]
        for net, values in base.items():
            other = nets[net]
            gaps = [abs(a - b) / max(abs(a), abs(b), 1e-30) for a, b in zip(values, other)]
            if values != other:
                differ += 1
            worst = [max(w, g) for w, g in zip(worst, gaps)]
            if any(g > t for g, t in zip(gaps, tolerances)) and len(findings) < 10:
                findings.append(f"spef: the corners' SPEF differ on net {net}: {reference} C {values[0]:g} R {values[1]:g}, "
                                f"{corner} C {other[0]:g} R {other[1]:g}")
        figure.append(f"{corner} against {reference}: {differ} nets with another network, "
                      f"capacitance at most {worst[0]:.1e} apart, resistance {worst[1]:.1e}")
    return findings, f"spef: {len(base)} nets; " + "; ".join(figure)


def sdc_findings(path, clocks=None):
    """Findings on a hand-off SDC; clocks, {name: period in ps}, are those it must create."""
    findings = []
    if clocks:
        try:
            made = handoff_budgets.clocks(path, 1.0)
        except SystemExit as error:
            return [str(error)]
        for name, period in clocks.items():
            if name not in made:
                findings.append(f"{path}: no clock {name}, which the grade runs at {period:g} ps")
            elif abs(made[name] - period) > 1e-3:
                findings.append(f"{path}: clock {name} has period {made[name]:g} ps, not the grade's {period:g} ps")
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines, 1):
        code = line.split("#", 1)[0]
        if re.search(r"^\s*source\b", code):
            findings.append(f"{path}:{number} sources a file: {line.strip()}")
        if re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", code):
            findings.append(f"{path}:{number} calls sign-off's clock-arrival procedures: {line.strip()}")
        if re.search(r"/opt/|/signoff/", code):
            findings.append(f"{path}:{number} names a file of the machine: {line.strip()}")
        if code.split() and code.split()[0] in EXCEPTIONS:
            commented = False
            for step in (-1, 1):
                index = number - 1 + step
                while 0 <= index < len(lines) and lines[index].strip():
                    if lines[index].lstrip().startswith("#"):
                        commented = True
                        break
                    index += step
                if commented:
                    break
            if not commented:
                findings.append(f"{path}:{number} an exception without a written reason: {line.strip()}")
    return findings


def write_wrapper(path, top, wrapper, ports):
    buses = {}
    for bit, direction in ports.items():
        match = re.match(r"(.+)\[(\d+)\]$", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        entry = buses.setdefault(name, [direction, []])
        if index is not None:
            entry[1].append(index)
    with open(path, "w") as out:
        out.write(f"// One instance of {top} on its hand-off views, written by scripts/handoff_check.py\n")
        out.write(f"module {wrapper} ({', '.join(buses)});\n")
        for name, (direction, indices) in buses.items():
            width = f"[{max(indices)}:{min(indices)}] " if indices else ""
            out.write(f"  {direction} {width}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in buses)
        out.write(f"  {top} u_{top} (\n    {connections});\nendmodule\n")


def run_session(name, tool, script, env, log):
    started = time.time()
    with open(log, "w") as out:
        status = subprocess.run(tool + [script], env={**os.environ, **env}, stdout=out, stderr=subprocess.STDOUT).returncode
    return name, status, log, time.time() - started


def judge_session(name, status, log):
    findings = []
    figures = []
    stage = None
    done = False
    for line in open(log, errors="replace"):
        line = line.rstrip()
        if line.startswith("CHECK BEGIN "):
            stage = line.split()[2]
        elif line.startswith("CHECK END "):
            stage = None
        elif line.startswith("CHECK DONE"):
            done = True
        elif line.startswith("FAIL "):
            findings.append(f"{name}: {line[5:]}")
        elif line.startswith("FIGURE "):
            figures.append(f"{name}: {line[7:]}")
        elif MESSAGE.search(line):
            where = f"while reading {stage}" if stage else "in the session"
            if stage or "ERROR" in line.upper():
                findings.append(f"{name}: {where}: {line}")
    if status != 0:
        findings.append(f"{name}: the session exited with {status} (log {log})")
    elif not done:
        findings.append(f"{name}: the session did not finish (log {log})")
    return findings, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--folder", required=True, help="the hand-off folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF of the database the views came from")
    parser.add_argument("--top", default="ebu")
    parser.add_argument("--grades", nargs="+", required=True, metavar="GRADE=PERIOD",
                        help="each speed grade, whose SDC files are GRADE_MODE_CORNER.sdc, with its core period in ps")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="the kit's cell and macro LEFs")
    for corner in CORNERS:
        parser.add_argument(f"--libs-{corner}", nargs="+", required=True, help=f"the kit's {corner} cell and macro libraries")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--obstruction-layers", nargs="+", default=[f"M{n}" for n in range(1, 10)])
    parser.add_argument("--work", required=True, help="folder for the wrapper and the session logs")
    parser.add_argument("--tool", default="openroad -no_splash -exit")
    parser.add_argument("--jobs", type=int, default=8, help="sessions at once")
    args = parser.parse_args()

    top = args.top
    folder = args.folder
    grades = {}
    for pair in args.grades:
        grade, _, period = pair.partition("=")
        try:
            grades[grade] = float(period)
        except ValueError:
            parser.error(f"--grades {pair}: not GRADE=PERIOD")
    os.makedirs(args.work, exist_ok=True)
    view = {"lef": f"{top}.lef", "netlist": f"{top}.v", "gds": f"{top}.gds"}
    for corner in CORNERS:
        view[f"spef_{corner}"] = f"{top}_{corner}.spef"
    for mode in MODES:
        for corner in CORNERS:
            view[f"lib_{mode}_{corner}"] = f"{top}_{mode}_{corner}.lib"
            for grade in grades:
                view[f"sdc_{grade}_{mode}_{corner}"] = f"{grade}_{mode}_{corner}.sdc"
    path = {key: os.path.join(folder, name) for key, name in view.items()}
    failures = []
    missing = [name for key, name in view.items() if not os.path.isfile(path[key]) or os.path.getsize(path[key]) == 0]
    for name in missing:
        failures.append(f"no view {name} in {folder}")
    if missing:
        report(failures, [])
        return 1

    # The models, read first, since the sessions time the ports that have arcs
    models = {}
    for mode in MODES:
        for corner in CORNERS:
            models[mode, corner] = liberty_model(path[f"lib_{mode}_{corner}"])

    # Sessions next, since they take longest
    wrapper_top = f"{top}_handoff_wrapper"
    wrapper = os.path.join(args.work, f"{wrapper_top}.v")
    ports = netlist_ports(path["netlist"], top)
    write_wrapper(wrapper, top, wrapper_top, ports)
    common = {"TECH_LEF": args.tech_lef, "TOP": top}
    sessions = []
    # One set of models serves every grade, so the functional models are timed
    # at each grade's period and the shift models once
    for mode in MODES:
        timing = MODEL_TIMING[mode]
        pins = models[mode, "slow"][2]
        timed = {side: " ".join(pin for pin, values in pins.items() if re.fullmatch(timing[side], pin)
                                and any(arc["related"] == "clk" for arc in values["arcs"]))
                 for side in ("inputs", "outputs")}
        if not timed["inputs"] or not timed["outputs"]:
            failures.append(f"models_{mode}: the slow model has no {timing['inputs']} or no {timing['outputs']} "
                            f"with arcs against clk to time")
            continue
        if None in timing["clocks"].values():
            timings = {f"models_{grade}_{mode}": {**timing["clocks"], "clk": period} for grade, period in grades.items()}
        else:
            timings = {f"models_{mode}": timing["clocks"]}
        for name, clocks in timings.items():
            sessions.append((name, {
                **common, "PART": "models", "BLOCK_LEF": path["lef"], "WRAPPER": wrapper, "WRAPPER_TOP": wrapper_top,
                "MODELS": " ".join(path[f"lib_{mode}_{corner}"] for corner in CORNERS),
                "CLOCKS": " ".join(f"{clock} {period:g}" for clock, period in clocks.items()),
                "INPUTS": timed["inputs"], "OUTPUTS": timed["outputs"]}))
    for grade in grades:
        for mode in MODES:
            for corner in CORNERS:
                sessions.append((f"netlist_{grade}_{mode}_{corner}", {
                    **common, "PART": "netlist", "LEFS": " ".join(args.lefs),
                    "LIBS": " ".join(getattr(args, f"libs_{corner}")), "NETLIST": path["netlist"],
                    "SDC": path[f"sdc_{grade}_{mode}_{corner}"], "SPEF": path[f"spef_{corner}"] if mode == "func" else ""}))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_check.tcl")
    tool = args.tool.split()
    with concurrent.futures.ThreadPoolExecutor(min(args.jobs, len(sessions))) as pool:
        running = [pool.submit(run_session, name, tool, script, env, os.path.join(args.work, f"{name}.log"))
                   for name, env in sessions]

        figures = []
        # The abstract's pins where the DEF has them
        lef = handoff_pins.lef_abstract(path["lef"], top)[0]
        pins_out = subprocess.run([sys.executable, "-B", os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_pins.py"),
                                   "--lef", path["lef"], "--def", args.def_file, "--macro", top,
                                   "--supply-layer", args.supply_layer, "--obstruction-layers", *args.obstruction_layers],
                                  capture_output=True, text=True)
        for line in pins_out.stdout.splitlines():
            if line.startswith("FAIL "):
                failures.append(f"lef: {line[5:]}")
            elif not line.startswith("LEF PINS"):
                figures.append(f"lef: {line}")
        if pins_out.returncode != 0 and not any(f.startswith("lef: ") for f in failures):
            failures.append(f"lef: scripts/handoff_pins.py failed: {pins_out.stderr.strip()[-300:]}")

        # One set of pins in the LEF, the netlist and the models
        direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
        lef_signals = {name: direction.get(pin["direction"], pin["direction"])
                       for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
        if lef_signals != ports:
            only_lef = sorted(set(lef_signals) - set(ports))[:5]
            only_netlist = sorted(set(ports) - set(lef_signals))[:5]
            turned = sorted(name for name in set(ports) & set(lef_signals) if ports[name] != lef_signals[name])[:5]
            failures.append(f"pins: LEF and netlist differ: only in the LEF {only_lef}, only in the netlist {only_netlist}, "
                            f"other direction {turned}")
        for (mode, corner), (library, cells, pins, unstable, arcs) in models.items():
            name = f"lib_{mode}_{corner}"
            figures.append(f"{name}: library {library}, cells {cells}, {len(pins)} pins, {arcs} timing groups")
            if library != f"{top}_{mode}_{corner}" or cells != [top]:
                failures.append(f"{name}: library {library} with cells {cells}, not {top}_{mode}_{corner} with {top}")
            directions = {pin: values["direction"] for pin, values in pins.items()}
            if directions != ports:
                only_lib = sorted(set(directions) - set(ports))[:5]
                only_netlist = sorted(set(ports) - set(directions))[:5]
                turned = sorted(pin for pin in set(ports) & set(directions) if ports[pin] != directions[pin])[:5]
                failures.append(f"{name}: pins differ from the netlist's: only in the model {only_lib}, "
                                f"only in the netlist {only_netlist}, other direction {turned}")
            for line in unstable[:3]:
                failures.append(f"{name}: a line that would differ between builds: {line}")
            scan_failures, scan_figure = scan_findings(pins, name)
            failures.extend(scan_failures)
            figures.append(scan_figure)

        # Each corner's own delays
        for mode in MODES:
            corner_failures, corner_figures = corner_findings({corner: models[mode, corner][2] for corner in CORNERS}, mode)
            failures.extend(corner_failures[:10])
            if len(corner_failures) > 10:
                failures.append(f"lib_{mode}: {len(corner_failures) - 10} more pins out of corner order")
            figures.extend(corner_figures)

        # Three SPEF files with the same parasitics, net by net
        spef_failures, spef_figure = spef_findings({corner: path[f"spef_{corner}"] for corner in CORNERS})
        failures.extend(spef_failures)
        figures.append(spef_figure)

        # Self-contained SDC, each grade's at its period
        for grade, period in grades.items():
            for mode in MODES:
                clocks = {"clk": period} if mode == "func" else None
                for corner in CORNERS:
                    key = f"sdc_{grade}_{mode}_{corner}"
                    failures.extend(f"{key}: {finding}" for finding in sdc_findings(path[key], clocks))

        # GDS: a stream file
        with open(path["gds"], "rb") as gds:
            if gds.read(4) != b"\x00\x06\x00\x02":
                failures.append(f"gds: {path['gds']} does not start as a GDSII stream")

        for done in running:
            name, status, log, seconds = done.result()
            session_failures, session_figures = judge_session(name, status, log)
            failures.extend(session_failures)
            figures.extend(session_figures)
            figures.append(f"{name}: {seconds:.0f} s, log {log}")
    report(failures, figures)
    return 1 if failures else 0


def report(failures, figures):
    for line in figures:
        print(line)
    for line in failures:
        print(f"FAIL {line}")
    print("HANDOFF CHECK PASS" if not failures else f"HANDOFF CHECK FAIL: {len(failures)} findings")


if __name__ == "__main__":
    sys.exit(main())
