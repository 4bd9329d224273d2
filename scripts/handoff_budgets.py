#!/usr/bin/env python3
"""Clocks and port budgets of a hand-off SDC against the constraints that sign-off read.

Sign-off writes the constraints of each mode and corner as it read them
(OUT/timing/MODE/CORNER/effective.sdc, in ns). Each clock there must have the
same period in the hand-off SDC of that mode and corner (in ps), which ties the
file to the speed grade of the run. Each port budget there, a
set_input_delay or set_output_delay with its clock, reference pin, side (min
or max) and value, must stand the same too. Prints FAIL lines and a summary;
exits 1 on any difference.
"""

import argparse
import re
import sys

SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
DELAY = re.compile(r"^set_(input|output)_delay\b")
CLOCK = re.compile(r"^create_clock\b")


def pattern(text):
    """A port pattern of get_ports as a regular expression: * and ? are wild, brackets are plain."""
    return re.compile("^" + "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in text) + "$")


def commands(path):
    """The file's commands, with continued lines joined."""
    joined = []
    current = ""
    for line in open(path):
        line = line.rstrip("\n")
        if not current and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        current += line
        if current.strip():
            joined.append(current.strip())
        current = ""
    return joined


def clocks(path, scale):
    """{clock name: period in ps} of the file's create_clock commands."""
    found = {}
    for command in commands(path):
        if not CLOCK.match(command):
            continue
        name = re.search(r"-name\s+(?:\{([^}]*)\}|(\S+))", command)
        period = re.search(r"-period\s+(\S+)", command)
        if not name or not period:
            raise SystemExit(f"FAIL {path}: a clock without -name or -period: {command}")
        try:
            found[name.group(1) or name.group(2)] = float(period.group(1)) * scale
        except ValueError:
            raise SystemExit(f"FAIL {path}: a period that is no number: {command}")
    return found


def budgets(path, ports, scale):
    """{(port, kind, side): (clock, reference pin or '', value in ps)}."""
    found = {}
    known = set(ports)
    for command in commands(path):
        if not DELAY.match(command):
            continue
        kind = DELAY.match(command).group(1)
        targets = re.findall(r"\[get_ports \{([^}]*)\}\]", command)
        if not targets:
            raise SystemExit(f"FAIL {path}: a port delay without get_ports: {command}")
        reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", command)
        clock = re.search(r"-clock (?:\[get_clocks \{([^}]*)\}\]|(\S+))", command)
        rest = re.sub(r"\[[^\]]*\{[^}]*\}\]", " ", command)
        rest = re.sub(r"-(clock|reference_pin)\s+\S+", " ", rest)
        values = [word for word in rest.split()[1:] if re.fullmatch(r"-?[\d.]+(e-?\d+)?", word)]
        if len(values) != 1:
            raise SystemExit(f"FAIL {path}: no single value in: {command}")
        sides = [side for side in ("min", "max") if f"-{side}" in command.split()] or ["min", "max"]
        names = []
        for text in targets[-1].split():
            if not re.search(r"[*?]", text):
                names.extend([text] if text in known else [])
                continue
            wild = pattern(text)
            names.extend(name for name in ports if wild.match(name))
        for name in names:
            for side in sides:
                found[(name, kind, side)] = ((clock.group(1) or clock.group(2)) if clock else "",
                                             reference.group(1) if reference else "", float(values[0]) * scale)
    return found


def compare(handoff, signoff, ports, tolerance=1e-3):
    """(findings, count) for the clocks and budgets of the hand-off SDC (ps) against sign-off's (ns)."""
    findings = []
    ours, theirs = clocks(handoff, 1.0), clocks(signoff, 1000.0)
    if not theirs:
        findings.append(f"no clock in sign-off's {signoff}")
    for name in sorted(set(ours) | set(theirs)):
        a, b = ours.get(name), theirs.get(name)
        if a is None or b is None or abs(a - b) > tolerance:
            findings.append(f"clock {name}: period {'none' if a is None else f'{a:g} ps'} here, "
                            f"{'none' if b is None else f'{b:g} ps'} in sign-off's")
    ours = budgets(handoff, ports, 1.0)
    theirs = budgets(signoff, ports, 1000.0)
    for key in sorted(set(ours) | set(theirs)):
        a, b = ours.get(key), theirs.get(key)
        if a is None or b is None:
            findings.append(f"{key[1]} delay -{key[2]} on {key[0]}: {'none' if a is None else a} here, "
                            f"{'none' if b is None else b} in sign-off's")
        elif a[0] != b[0] or a[1] != b[1] or abs(a[2] - b[2]) > tolerance:
            findings.append(f"{key[1]} delay -{key[2]} on {key[0]}: clock {a[0]} from {a[1] or 'the port'} {a[2]:g} ps here, "
                            f"clock {b[0]} from {b[1] or 'the port'} {b[2]:g} ps in sign-off's")
    return findings, len(theirs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off SDC of one mode and corner")
    parser.add_argument("--signoff", required=True, help="sign-off's effective.sdc of the same mode and corner")
    parser.add_argument("--ports", required=True, help="a file with the block's port names, one a line")
    args = parser.parse_args()
    ports = [line.strip() for line in open(args.ports) if line.strip()]
    findings, count = compare(args.handoff, args.signoff, ports)
    for finding in findings[:50]:
        print(f"FAIL {finding}")
    print(f"{count} port budgets of sign-off's, {len(findings)} clocks and budgets differ")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
