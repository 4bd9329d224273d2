#!/usr/bin/env python3
"""Setup and hold slack by path class, from the endpoint tables of a sign-off timing run."""

import argparse
import os
import re
import sys


def give_up(text):
    print(f"FAIL {text}")
    print("PATH CLASSES FAIL")
    sys.exit(1)

# First match wins: (class, start pattern, end pattern)
CLASSES = [
    ("lookup inputs", r"^lk_", r""),
    ("lookup ready", r"", r"^lk_ready$"),
    ("out_ready", r"^out_ready$", r""),
    ("output data", r"", r"^out_"),
    ("fill inputs", r"^fill_", r""),
    ("fill ready", r"", r"^fill_ready$"),
    ("APB ports", r"^apb_", r""),
    ("APB ports", r"", r"^apb_"),
    ("scan shift", r"^scan_in", r""),
    ("scan shift", r"", r"^scan_out|/SI$"),
    ("clk to pclk crossing", r"^u_errlog\.(snap|req)", r"^u_apb\."),
    ("pclk to clk crossing", r"^u_apb\.", r"^(?!u_apb\.)u_"),
    ("resets", r"^(rst_n|presetn)$|^u_reset", r""),
    ("select loop", r"^u_issue\.", r"^u_issue\."),
    ("window and fill order", r"", r"^u_(issue|fill_in|lookup_in)\."),
    ("fill write data", r"", r"u_macro/wd_in"),
    ("bank controls", r"", r"u_macro/|^u_bank\d\."),
    ("crossbar", r"", r"\.g_lane\[\d+\]\.operand"),
    ("weights and Booth digits", r"", r"(digit|negate)_copy|x_first|weight"),
    ("multiply", r"", r"\.(m1_sum|m1_carry|lane_sum)"),
    ("accumulate and result", r"", r"\.(accumulator|slot0|slot1)\["),
    ("checksum path", r"", r"^u_(checksum|check)\.|psum"),
    ("result chain", r"", r"\.chain\[|^u_out\.|u_clock_gate_chain"),
    ("clock gate enables", r"", r"u_icg/ENA"),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        if not start_pattern and not end_pattern:
            continue
        return name
    return "other"


def read_table(path):
    rows = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                give_up(f"unparsed slack line in {path}: {line.strip()}")
            kind = fields[3]
            try:
                slack = float(fields[4])
            except ValueError:
                give_up(f"unparsed slack in {path}: {line.strip()}")
            rows.append((fields[1], slack, fields[5], fields[6]))
    if not rows:
        give_up(f"no slack lines in {path}")
    return rows


LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?")


def budget(report):
    """Where the time of each reported path goes, in ps."""
    blocks = re.split(r"^CLASS ", open(report).read(), flags=re.M)[1:]
    if not blocks:
        give_up(f"no paths in {report}")
    print("# class, slack, launch clock, data cells, data wires, of them hold padding, "
          "capture clock, derate on the clocks, uncertainty, setup or hold time (ps)")
    for block in blocks:
        head, text = block.split("\n", 1)
        check, name = head.split(" ", 1)
        arrival_part, required_part = text.split("data arrival time", 1)
        lines = arrival_part.splitlines()
        startpoint = re.search(r"^Startpoint: (\S+)", text, re.M)
        endpoint = re.search(r"^Endpoint: (\S+)", text, re.M)
        if startpoint is None or endpoint is None:
            give_up(f"no start or end point in the path of {name}")
        start = None
        launch = 0.0
        for index, line in enumerate(lines):
            match = LINE.match(line)
            if "input external delay" in line:
                launch = float(lines[index - 1].split()[1])
                start = index + 1
                break
            if match and match.group(3).lower() == startpoint.group(1).lower() + "/clk":
                launch = float(match.group(2))
                start = index + 1
                break
        if start is None:
            give_up(f"no launch point in the path of {name}")
        cells = wires = padding = 0.0
        previous = None
        for line in lines[start:]:
            match = LINE.match(line)
            if not match:
                continue
            delay = float(match.group(1))
            instance = match.group(3).rsplit("/", 1)[0]
            if previous == instance or match.group(4) == "in":
                cells += delay
                if instance.startswith("hold"):
                    padding += delay
            else:
                wires += delay
            previous = instance
        capture = crpr = uncertainty = check_time = None
        required_lines = required_part.splitlines()
        for index, line in enumerate(required_lines):
            match = LINE.match(line)
            if match and match.group(3).lower() == endpoint.group(1).lower() + "/clk":
                capture = float(match.group(2))
            words = line.split()
            if "output external delay" in line:
                capture = float(required_lines[index - 1].split()[1])
                check_time = 0.0
            if "max_delay" in line:
                capture = float(words[1])
            if "clock uncertainty" in line:
                uncertainty = abs(float(words[0]))
            if "clock reconvergence pessimism" in line:
                crpr = float(words[0])
            if "library setup time" in line or "library hold time" in line or "clock gating" in line:
                check_time = abs(float(words[0]))
        slack = re.search(r"(-?[\d.]+)\s+slack", text)
        if uncertainty is None and "max_delay" in required_part:
            uncertainty = 0.0
        if slack is None or capture is None or uncertainty is None:
            give_up(f"unparsed path report of {name}")
        edge = re.search(r"(-?[\d.]+)\s+(-?[\d.]+)\s+(clock \S+ \(rise edge\)|max_delay)", required_part)
        if edge is None:
            give_up(f"no capture edge in the path of {name}")
        period = float(edge.group(2))
        capture_latency = capture - period if check == "max" else capture
        if check == "max":
            derate = launch - launch / 1.05 + capture_latency / 0.95 - capture_latency - (crpr or 0.0)
        else:
            derate = launch / 0.95 - launch + capture_latency - capture_latency / 1.05 - (crpr or 0.0)
        print(f"{check}\t{name}\t{float(slack.group(1)):.1f}\t{launch:.1f}\t{cells:.1f}\t{wires:.1f}\t{padding:.1f}\t"
              f"{capture_latency:.1f}\t{derate:.1f}\t{uncertainty:.1f}\t{(check_time or 0.0):.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run (its timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--worst", help="write the worst endpoint of each class and corner here")
    parser.add_argument("--budget", help="read full path reports and say where each path's time goes")
    parser.add_argument("--unit-prefix", default="", help="instance path of the units, u_ebu. in the one-lane block")
    args = parser.parse_args()
    if args.budget:
        budget(args.budget)
        print("PATH CLASSES PASS")
        return

    worst_lines = []
    for corner in args.corners.split(","):
        path = os.path.join(args.run, "timing", args.mode, corner, "sta.tsv")
        if not os.path.isfile(path):
            give_up(f"no endpoint table {path}")
        table = {}
        for check, slack, end, start in read_table(path):
            end_name = re.sub(r"/(D|SE)$", "", end) if "u_icg" not in end else end
            name = classify(start.removeprefix(args.unit_prefix), end_name.removeprefix(args.unit_prefix))
            entry = table.setdefault((check, name), [0, 0, None, None, None])
            entry[0] += 1
            if slack < 0:
                entry[1] += 1
            if entry[2] is None or slack < entry[2]:
                entry[2:] = [slack, start, end]
        print(f"# {args.mode} {corner}: class, check, endpoints, failing, worst slack ps, worst path")
        for (check, name), (count, failing, slack, start, end) in sorted(
                table.items(), key=lambda item: (item[0][0] != "max", item[1][2])):
            print(f"{corner}\t{check}\t{name}\t{count}\t{failing}\t{slack * 1000:.1f}\t{start} -> {end}")
            worst_lines.append(f"{corner}\t{check}\t{name}\t{start}\t{end}")
    if args.worst:
        with open(args.worst, "w") as out:
            out.write("\n".join(worst_lines) + "\n")
    print("PATH CLASSES PASS")


if __name__ == "__main__":
    main()
