"""Copy of a netlist with the ECO's spare flip-flops under the registers' names."""

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--used", required=True, help="the ECO's record of used spares")
parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.used) as handle:
    rows = [row for row in csv.DictReader(handle, delimiter="\t") if row.get("register")]
if not rows:
    sys.exit(f"FAIL {args.used} names no register")

reference = open(args.reference).read()
text = open(args.netlist).read()
for row in rows:
    # The register's instance name in the reference, with the suffix that synthesis gave it
    names = re.findall(r"(\\" + re.escape(row["register"]) + r"\$\S*)\s*\(", reference)
    if len(names) != 1:
        sys.exit(f"FAIL {row['register']}: {len(names)} instances in {args.reference}")
    pattern = re.compile(r"(?<=\s)" + re.escape(row["instance"]) + r"(?=\s*\()")
    text, count = pattern.subn(lambda match: names[0] + " ", text)
    if count != 1:
        sys.exit(f"FAIL {row['instance']}: {count} instances in {args.netlist}")
    print(f"{row['instance']} -> {names[0]}")

with open(args.out, "w") as handle:
    handle.write(text)
