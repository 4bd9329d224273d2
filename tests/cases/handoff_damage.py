#!/usr/bin/env python3
"""A damaged copy of the hand-off folder, for `make handoff-check-bad`.

Eight faults, each of which the read-back must find:
- the LEF: pin lk_data[5] moved 0.144 um (one M4 track pitch) in x;
- the shift SDC of the typical corner: the port out_ready misspelt out_redy,
  which matches nothing;
- the slow functional SDC of the block's last grade: clk at the period of
  another file's clk, as if written for another grade (ebu: the 1.5 GHz
  file at the 1.41 GHz period) or for the other mode (ebu64, which has one
  grade: the period of the shift mode);
- the functional model of the fast corner: the pin out_error dropped;
- the shift model of the slow corner: the arcs of scan_out[3] dropped, the pin
  kept;
- the shift model of the fast corner: the clock-to-output of scan_out[0]
  raised to about the slow corner's, as a session with both corners loaded
  can write it;
- the typical SPEF: one capacitance changed, so it no longer equals the others;
- the netlist: the clock pin of u_out.out_valid (under the units' instance
  path) moved onto the tie-low net of spare island 05, so a functional
  register has no clock.
The other files are links to the good ones.
"""

import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", default="ebu")
    parser.add_argument("--period-sdc", help="the SDC whose clk gets another period (default TOP_1500_func_slow.sdc)")
    parser.add_argument("--period-from", help="the SDC whose clk period it gets (default TOP_func_slow.sdc)")
    parser.add_argument("--unit-prefix", default="", help="instance path of the units in the flat netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    top = args.top
    period_sdc = args.period_sdc or f"{top}_1500_func_slow.sdc"
    period_from = args.period_from or f"{top}_func_slow.sdc"
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    damaged = {f"{top}.v", f"{top}.lef", f"{top}_shift_typical.sdc", period_sdc, f"{top}_func_fast.lib",
               f"{top}_shift_slow.lib", f"{top}_shift_fast.lib", f"{top}_typical.spef"}
    for name in sorted(os.listdir(args.folder)):
        if name not in damaged:
            os.symlink(os.path.abspath(os.path.join(args.folder, name)), os.path.join(args.out, name))

    def rewrite(name, change):
        text = open(os.path.join(args.folder, name)).read()
        new = change(text)
        if new == text:
            sys.exit(f"no damage done to {name}")
        open(os.path.join(args.out, name), "w").write(new)

    def move_pin(text):
        # The first RECT of the pin, moved 0.144 um in x
        def shift(match):
            x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
            return f"{match.group(1)}{x1 + 0.144:g} {y1:g} {x2 + 0.144:g} {y2:g} ;"
        block = re.compile(r"(  PIN lk_data\[5\]\n.*?RECT\s+)([-\d. ]+?)\s*;", re.S)
        return block.sub(shift, text, count=1)

    rewrite(f"{top}.lef", move_pin)
    rewrite(f"{top}_shift_typical.sdc", lambda text: text.replace(" out_ready ", " out_redy ", 1))

    clock = re.compile(r"^(create_clock -name clk -period )(\S+)", re.M)
    other = clock.search(open(os.path.join(args.folder, period_from)).read())
    if not other:
        sys.exit(f"no clk in {period_from}")
    rewrite(period_sdc, lambda text: clock.sub(lambda match: match.group(1) + other.group(2), text, count=1))
    rewrite(f"{top}_func_fast.lib", lambda text: re.sub(r'\n    pin\("out_error"\) \{.*?\n    \}', "", text, count=1, flags=re.S))

    # The timing groups of a pin, from its first one to the pin's closing brace
    def pin_arcs(text, pin):
        block = re.search(r'\n    pin\("' + re.escape(pin) + r'"\) \{\n(.*?)\n    \}', text, re.S)
        if not block:
            sys.exit(f"no pin {pin} to damage")
        start = block.group(1).find("      timing() {")
        if start < 0:
            sys.exit(f"pin {pin} has no timing group to damage")
        return block.start(1) + start, block.end(1)

    def drop_arcs(text):
        start, end = pin_arcs(text, "scan_out[3]")
        return text[:start].rstrip(" ").rstrip("\n") + text[end:]

    rewrite(f"{top}_shift_slow.lib", drop_arcs)

    # Every delay of the pin moves by the gap between the slow and the fast
    # model's first entry, so that the first entries match
    table = re.compile(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", re.S)
    slow_shift = open(os.path.join(args.folder, f"{top}_shift_slow.lib")).read()

    def first_delay(text):
        start, end = pin_arcs(text, "scan_out[0]")
        return float(re.search(r"[-\d.]+", table.search(text, start, end).group(2)).group(0))

    def slow_delays(text):
        gap = first_delay(slow_shift) - first_delay(text)
        start, end = pin_arcs(text, "scan_out[0]")
        raised = table.sub(lambda match: match.group(1) + re.sub(
            r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + gap:.2f}", match.group(2)) + match.group(3),
            text[start:end])
        return text[:start] + raised + text[end:]

    rewrite(f"{top}_shift_fast.lib", slow_delays)

    # The SPEF: the first total capacitance of a net, doubled
    source = os.path.join(args.folder, f"{top}_typical.spef")
    with open(source) as spef, open(os.path.join(args.out, f"{top}_typical.spef"), "w") as out:
        done = False
        for line in spef:
            if not done and line.startswith("*D_NET "):
                words = line.split()
                words[2] = f"{float(words[2]) * 2:g}"
                line = " ".join(words) + "\n"
                done = True
            out.write(line)
    if not done:
        sys.exit("no damage done to the SPEF")

    # The netlist: a functional register clocked from a spare tie net
    rewrite(f"{top}.v", lambda text: re.sub(
        r"(\\" + re.escape(args.unit_prefix) + r"u_out\.out_valid\$_SDFF_PP0_\s+\(\.CLK\()[^)]+\)", r"\1spare_05_lo)",
        text, count=1))
    print(f"damaged copy in {args.out}: {', '.join(sorted(damaged))} changed, the rest linked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
