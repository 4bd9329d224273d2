#!/usr/bin/env python3
"""Endpoint slack on sign-off's SPEF against the router's extraction, by path class."""

import argparse
import os
import re
import sys

HEADER = "check\trole\tport\tmax_delay\tslack_ps\tendpoint\tstartpoint"

# Path classes of the sign-off reports, as path_classes.py sorts them
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from path_classes import CLASSES, classify as classify_path  # noqa: E402

ORDER = []
for entry in CLASSES:
    if entry[0] not in ORDER:
        ORDER.append(entry[0])
ORDER.append("other")


class Failure(Exception):
    pass


def classify(start, end):
    end = end if "u_icg" in end else re.sub(r"/(D|SE)$", "", end)
    return classify_path(start, end)


def read_table(path, corner, parasitics):
    """{(check, role, endpoint, max_delay): (slack ps, startpoint)}, the worst of repeated keys"""
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        raise Failure(f"{path}: not a table of scripts/slack_compare.tcl")
    found = re.search(r"corner (\S+), parasitics (\S+)", lines[1]) if len(lines) > 1 else None
    if found is None or found.group(1) != corner or found.group(2) != parasitics:
        raise Failure(f"{path}: not of the {parasitics} parasitics at corner {corner}")
    rows = {}
    repeated = 0
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != 7 or fields[2] not in ("0", "1") or fields[3] not in ("0", "1"):
            raise Failure(f"{path} line {number}: unreadable '{line}'")
        try:
            slack = float(fields[4])
        except ValueError:
            raise Failure(f"{path} line {number}: unreadable slack '{fields[4]}'")
        key = (fields[0], fields[1], fields[5], fields[3])
        if key in rows:
            repeated += 1
            if rows[key][0] <= slack:
                continue
        rows[key] = (slack, fields[6])
    if not rows:
        raise Failure(f"{path}: no endpoints")
    return rows, repeated


def read_signoff(path, check):
    """{(check, role, endpoint): worst slack ps} of a sign-off timing table"""
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise Failure(f"{path} line {number}: {len(fields)} fields in '{line.strip()}'")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise Failure(f"{path} line {number}: unreadable slack '{fields[4]}'")
            if fields[1] != check:
                continue
            key = (fields[1], fields[2], fields[5])
            rows[key] = min(slack, rows.get(key, slack))
    if not rows:
        raise Failure(f"{path}: no {check} slack lines")
    return rows


def percentile(values, share):
    return values[int(share * (len(values) - 1))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=("slow", "fast"))
    parser.add_argument("--router", required=True, help="table of the router's timer on its own extraction")
    parser.add_argument("--router-spef", required=True, help="table of the router's timer on sign-off's SPEF")
    parser.add_argument("--signoff-table", required=True, help="table of OpenROAD's timer on sign-off's SPEF")
    parser.add_argument("--signoff", required=True, help="sign-off's own endpoint table (sta.tsv) of the corner")
    parser.add_argument("--tolerance", type=float, default=0.01,
                        help="most that the sign-off table may differ from sign-off's own, in ps")
    parser.add_argument("--near", type=float, default=100.0,
                        help="router slack in ps below which an endpoint counts as near")
    parser.add_argument("--summary", help="write the summary here too")
    args = parser.parse_args()
    check = "max" if args.corner == "slow" else "min"

    router, router_repeated = read_table(args.router, args.corner, "extracted")
    router_spef, _ = read_table(args.router_spef, args.corner, "SPEF")
    spef, spef_repeated = read_table(args.signoff_table, args.corner, "SPEF")
    for other, path in ((router_spef, args.router_spef), (spef, args.signoff_table)):
        only_router = sorted(set(router) - set(other))
        only_other = sorted(set(other) - set(router))
        if only_router or only_other:
            first = (only_router + only_other)[0]
            raise Failure(f"{len(only_router)} endpoints timed in {args.router} alone and {len(only_other)} "
                          f"in {path} alone, the first {first[2]} ({first[1]})")

    # Sign-off's own figures, which the sign-off table must reproduce
    signoff = read_signoff(args.signoff, check)
    spef_worst = {}
    for (side, role, endpoint, _), (slack, _) in spef.items():
        key = (side, role, endpoint)
        spef_worst[key] = min(slack, spef_worst.get(key, slack))
    if set(signoff) != set(spef_worst):
        missing = sorted(set(signoff) ^ set(spef_worst))
        raise Failure(f"{len(missing)} endpoints not timed in both {args.signoff_table} and {args.signoff}, "
                      f"the first {missing[0][2]} ({missing[0][1]})")
    apart = sorted(((spef_worst[key] - signoff[key], key) for key in signoff), key=lambda item: -abs(item[0]))

    # Differences by class: all of it, then the share of the parasitics
    # (the router's timer on the SPEF) and of the timer (OpenROAD's against
    # the router's, both on the SPEF)
    classes = {}
    for key, (router_slack, start) in router.items():
        name = classify(start, key[2])
        entry = (spef[key][0] - router_slack, router_slack, spef[key][0], key[2], start,
                 router_spef[key][0] - router_slack, spef[key][0] - router_spef[key][0])
        classes.setdefault(name, []).append(entry)

    word = "setup" if check == "max" else "hold"
    out = [f"{word.capitalize()} slack at the {args.corner} corner, sign-off minus the router (ps)",
           f"router: {args.router}", f"router's timer on the SPEF: {args.router_spef}",
           f"sign-off (OpenROAD on the SPEF): {args.signoff_table}", f"sign-off's own: {args.signoff}",
           f"{len(router)} endpoints compared ({router_repeated} and {spef_repeated} repeated ends kept at their worst)",
           f"p1: the 1st percentile (the least where a class has under 100); near: router slack under {args.near:g} ps",
           "parasitics: the router's timer on the SPEF minus the router; timer: sign-off minus the router's timer "
           "on the SPEF", ""]
    line = "{:<26} {:>6} {:>8} {:>8} {:>8} {:>8}   {:>6} {:>8} {:>8}   {:>8} {:>8}  {}"
    out.append(line.format("class", "ends", "worst", "p1", "median", "most", "near", "worst", "p1",
                           "router", "signoff", "endpoint of the worst"))
    split = "{:<26} {:>11} {:>11} {:>11} {:>11}   {:>11} {:>11}"
    split_lines = [split.format("class", "parasitics", "", "timer", "", "at the worst", ""),
                   split.format("", "worst", "p1", "worst", "p1", "parasitics", "timer")]
    everything = []
    for name in ORDER + ["all"]:
        entries = everything if name == "all" else classes.get(name, [])
        if name != "all":
            everything.extend(entries)
        if not entries:
            continue
        entries = sorted(entries)
        values = [entry[0] for entry in entries]
        near = [entry[0] for entry in entries if entry[1] < args.near]
        worst = entries[0]
        near_worst = [f"{near[0]:+.1f}", f"{percentile(near, 0.01):+.1f}"] if near else ["-", "-"]
        out.append(line.format(name, len(values), f"{values[0]:+.1f}", f"{percentile(values, 0.01):+.1f}",
                               f"{percentile(values, 0.5):+.1f}", f"{values[-1]:+.1f}", len(near), *near_worst,
                               f"{worst[1]:.1f}", f"{worst[2]:.1f}", worst[3]))
        parasitics = sorted(entry[5] for entry in entries)
        timer = sorted(entry[6] for entry in entries)
        split_lines.append(split.format(name, f"{parasitics[0]:+.1f}", f"{percentile(parasitics, 0.01):+.1f}",
                                        f"{timer[0]:+.1f}", f"{percentile(timer, 0.01):+.1f}",
                                        f"{worst[5]:+.1f}", f"{worst[6]:+.1f}"))
    out.append("")
    out.extend(split_lines)
    out.append("")
    out.append(f"Sign-off table against sign-off's own {word} slack: {len(apart)} endpoints, "
               f"largest difference {apart[0][0]:+.3f} ps, {sum(1 for item in apart if abs(item[0]) > args.tolerance)} "
               f"beyond {args.tolerance:g} ps")
    for difference, (_, role, endpoint) in apart[:3]:
        out.append(f"  {difference:+8.3f}  {spef_worst[(check, role, endpoint)]:9.3f} {signoff[(check, role, endpoint)]:9.3f}"
                   f"  {role:<20} {endpoint}")
    print("\n".join(out))
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("# Generated by scripts/slack_compare.py\n" + "\n".join(out) + "\n")
    if abs(apart[0][0]) > args.tolerance:
        raise Failure(f"the sign-off table is {apart[0][0]:+.3f} ps from sign-off's own slack at {apart[0][1][2]}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}")
        print("SLACK COMPARE FAIL")
        sys.exit(1)
    print("SLACK COMPARE PASS")
