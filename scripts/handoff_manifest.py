#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file with its size and sha256, the
commit, the database the views came from, and the verdict of the sign-off run
of each speed grade.

A grade's verdict is the last line of its sign-off run's log, which must name
the same verdict as the key "verdict" of its report.json; without a log it is
that key alone. The manifest is not written, and the script fails, where a
grade has no verdict, where a run is of another configuration than its
grade's, and where a report names a GDS or DEF other than the ones handed off:
its verdict would be of another layout. Each hand-off SDC (GRADE_MODE_CORNER.sdc)
is checked against the record of its mode and corner in its own grade's run:
its clock periods and port budgets must be those (scripts/handoff_budgets.py).
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_budgets  # noqa: E402
import handoff_check  # noqa: E402


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def commit():
    """'describe rev', each with -dirty where tracked files differ from HEAD."""
    describe = git("describe", "--always", "--tags", "--dirty")
    revision = git("rev-parse", "HEAD")
    dirty = subprocess.run(["git", "diff", "--quiet", "HEAD", "--"]).returncode != 0
    return describe, revision + ("-dirty" if dirty else "")


def verdict(report, log):
    """(verdict line, source, run name, report's inputs) or (None, reason, None, {})."""
    last = None
    if log and os.path.isfile(log):
        lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
        if lines and lines[-1].startswith("SIGNOFF "):
            last = lines[-1]
    if report and os.path.isfile(report):
        try:
            data = json.load(open(report))
        except ValueError as error:
            return None, f"{report} is no JSON: {error}", None, {}
        if data.get("verdict"):
            name = data.get("name", "?")
            source = f"{report}, run {name}, signoff {data.get('version', '?')}"
            # The whole verdict line from the run's log, where it names the
            # same verdict as the report
            if last is not None:
                if last.split()[1] != data["verdict"]:
                    return None, f"the log's verdict line '{last}' is not the report's {data['verdict']}", None, {}
                return last, source + f", line from {log}", name, data.get("inputs", {})
            line = f"{data['verdict']}"
            if data.get("not_run"):
                line += f" (not run: {', '.join(map(str, data['not_run']))})"
            return line, source + ", key verdict", name, data.get("inputs", {})
    if last is not None:
        words = last.split()
        return last, f"last line of {log}", words[2].rstrip(":") if len(words) > 2 else "?", {}
    return None, f"no verdict in {report or '-'} nor {log or '-'}", None, {}


def sdc_grade(name, grades):
    """The grade of a hand-off SDC named GRADE_MODE_CORNER.sdc, or None."""
    stem = name[:-len(".sdc")] if name.endswith(".sdc") else None
    matches = [grade for grade in grades if stem and stem.startswith(grade + "_") and stem[len(grade) + 1:].count("_") == 1]
    return max(matches, key=len) if matches else None


def inside(path, folder):
    path, folder = os.path.realpath(path), os.path.realpath(folder)
    return os.path.commonpath([path, folder]) == folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="the files of the folder to list")
    parser.add_argument("--db", required=True, help="the routed database the views came from")
    parser.add_argument("--def", dest="def_file", help="the DEF of that database")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("GRADE", "REPORT", "LOG"),
                        help="a grade's sign-off run: the name of its configuration, its report.json and its printed "
                             "log, whose last line is the whole verdict")
    parser.add_argument("--records", nargs="*", default=[],
                        help="SDC=RECORD: a hand-off SDC of the folder and the effective.sdc of its mode and corner "
                             "in its grade's sign-off run")
    parser.add_argument("--netlist", help="the netlist, for the port names")
    parser.add_argument("--top", default="ebu")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failed = False
    runs = {}
    for grade, report, log in args.run:
        line, source, name, inputs = verdict(report, log)
        if line is None:
            print(f"FAIL manifest: grade {grade}: {source}")
            failed = True
        elif name != grade:
            print(f"FAIL manifest: grade {grade}: the verdict is of run {name} ({source}), not of signoff/{grade}.toml")
            failed = True
        runs[grade] = (line, source, inputs, os.path.dirname(report))
    if failed:
        return 1

    # The clocks and budgets of each hand-off SDC are those of its grade's run
    records = dict(pair.split("=", 1) for pair in args.records)
    for name in args.files:
        if name.endswith(".sdc") and name not in records:
            print(f"FAIL manifest: no record of sign-off's given for {name}, so its clocks and budgets are unchecked")
            failed = True
    budget_lines = []
    ports = list(handoff_check.netlist_ports(args.netlist, args.top)) if records else []
    for name, record in records.items():
        grade = sdc_grade(name, runs)
        if grade is None:
            print(f"FAIL manifest: {name} is named for none of the grades {', '.join(runs)}")
            failed = True
            continue
        if not inside(record, runs[grade][3]):
            print(f"FAIL manifest: {name}: the record {record} is not of grade {grade}'s run in {runs[grade][3]}")
            failed = True
            continue
        if not os.path.isfile(record):
            print(f"FAIL manifest: no record of sign-off's for {name} ({record}), so its clocks and budgets are unchecked")
            failed = True
            continue
        if not os.path.isfile(os.path.join(args.folder, name)):
            print(f"FAIL manifest: no file {os.path.join(args.folder, name)}")
            failed = True
            continue
        findings, count = handoff_budgets.compare(os.path.join(args.folder, name), record, ports)
        for finding in findings[:5]:
            print(f"FAIL manifest: {name}: {finding}")
        if findings:
            print(f"FAIL manifest: {name}: {len(findings)} clocks and port budgets differ from sign-off's {record}")
            failed = True
        budget_lines.append(f"budgets\t{name}\t{count} port budgets and the clocks, each as in {record}")
    if failed:
        return 1

    rows = []
    for name in args.files:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            print(f"FAIL manifest: no file {path}")
            return 1
        rows.append((name, os.path.getsize(path), sha256(path)))

    # Each verdict must be of this layout: the GDS and DEF that sign-off read
    # are the ones handed off
    handed = {"gds": [digest for name, _, digest in rows if name.endswith(".gds")]}
    if args.def_file:
        handed["def"] = [sha256(args.def_file)]
    for grade, (_, _, inputs, _) in runs.items():
        for kind, digests in handed.items():
            read = {path: digest for path, digest in inputs.items() if path.endswith("." + kind)}
            if read and digests and not set(digests) & set(read.values()):
                print(f"FAIL manifest: grade {grade}: sign-off read {', '.join(read)} with sha256 "
                      f"{', '.join(d[:12] for d in read.values())}, not the handed-off {kind} "
                      f"({', '.join(d[:12] for d in digests)}): its verdict is of another layout")
                failed = True
    if failed:
        return 1

    describe, revision = commit()
    with open(args.out + ".part", "w") as out:
        out.write(f"# Hand-off of {args.top} for chip integration, written by scripts/handoff_manifest.py (make handoff)\n")
        out.write(f"commit\t{describe}\t{revision}\n")
        out.write(f"database\t{args.db}\t{sha256(args.db)}\n")
        if args.def_file:
            out.write(f"def\t{args.def_file}\t{handed['def'][0]}\n")
        for grade, (line, source, _, _) in runs.items():
            out.write(f"verdict\t{grade}\t{line}\t{source}\n")
        for budget in budget_lines:
            out.write(budget + "\n")
        out.write("file\tbytes\tsha256\n")
        for name, size, digest in rows:
            out.write(f"{name}\t{size}\t{digest}\n")
    os.replace(args.out + ".part", args.out)
    verdicts = "; ".join(f"{grade}: {line}" for grade, (line, _, _, _) in runs.items())
    print(f"manifest {args.out}: {len(rows)} files, commit {describe}, verdicts {verdicts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
