#!/usr/bin/env python3
"""A damaged copy of a DEF, for `make spare-check-bad`: one spare island
removed, or one spare input taken off its tie net."""

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def statements(lines):
    """Lines of a DEF section grouped into statements, each from '-' to ';'."""
    group = []
    for line in lines:
        if not group and not line.lstrip().startswith("-"):
            yield [line]
            continue
        group.append(line)
        if line.rstrip().endswith(";"):
            yield group
            group = []
    if group:
        yield group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    damage = parser.add_mutually_exclusive_group(required=True)
    damage.add_argument("--drop-island", metavar="NN", help="remove every component of island NN")
    damage.add_argument("--float-input", metavar="INSTANCE/PIN", help="take one input off its net")
    parser.add_argument("--prefix", default="spare")
    args = parser.parse_args()

    if args.drop_island:
        dropped = f"{args.prefix}_{args.drop_island}_"
        cut = lambda instance, pin: instance.startswith(dropped)  # noqa: E731
    else:
        floated = tuple(args.float_input.split("/"))
        cut = lambda instance, pin: (instance, pin) == floated  # noqa: E731

    with open(args.def_path) as source:
        lines = source.read().splitlines(keepends=True)
    out = []
    section = None
    counts = {"COMPONENTS": 0, "NETS": 0}
    removed_components = 0
    removed_pins = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        header = re.match(r"(COMPONENTS|NETS)\s+\d+\s*;", line)
        if header:
            section = header.group(1)
            body = []
            index += 1
            while not lines[index].startswith(f"END {section}"):
                body.append(lines[index])
                index += 1
            kept = []
            for group in statements(body):
                text = "".join(group)
                if not text.lstrip().startswith("-"):
                    kept.append(text)
                    continue
                if section == "COMPONENTS":
                    if args.drop_island and text.split()[1].startswith(dropped):
                        removed_components += 1
                        continue
                else:
                    # Connections stand before the first '+' or the closing ';'
                    split = re.search(r"\s\+\s|;\s*$", text)
                    pins, rest = text[:split.start()], text[split.start():]
                    before = len(CONNECTION.findall(pins))
                    pins = CONNECTION.sub(lambda match: "" if cut(*match.groups()) else match.group(0), pins)
                    after = len(CONNECTION.findall(pins))
                    removed_pins += before - after
                    if before and not after:
                        continue
                    text = re.sub(r"\n\s*\n", "\n", pins) + rest
                kept.append(text)
                counts[section] += 1
            out.append(f"{section} {counts[section]} ;\n")
            out.extend(kept)
            continue
        out.append(line)
        index += 1

    if args.drop_island and not removed_components:
        sys.exit(f"no component of island {args.drop_island} in {args.def_path}")
    if not removed_pins:
        sys.exit(f"no connection removed from {args.def_path}")
    with open(args.out, "w") as target:
        target.writelines(out)
    print(f"{args.out}: {removed_components} components and {removed_pins} connections removed")


if __name__ == "__main__":
    main()
