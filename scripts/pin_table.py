#!/usr/bin/env python3
"""Pin and supply pin tables of the block, in reStructuredText, from a placed DEF."""

import argparse
import re
import sys

# Interfaces in table order, with their ports as written and a pin match
INTERFACES = (
    ("Lookup", "``lk_valid``, ``lk_ready``, ``lk_data[63:0]``", r"lk_.*"),
    ("Fill control", "``fill_valid``, ``fill_ready``, ``fill_slot[9:0]``", r"fill_(valid|ready|slot.*)"),
    ("Fill row, group 3", "``fill_data[511:384]``", ("fill_data", 384, 511)),
    ("Fill row, group 2", "``fill_data[383:256]``", ("fill_data", 256, 383)),
    ("Fill row, group 1", "``fill_data[255:128]``", ("fill_data", 128, 255)),
    ("Fill row, group 0", "``fill_data[127:0]``", ("fill_data", 0, 127)),
    ("Fill checksum", "``fill_checksum[31:0]``", r"fill_checksum.*"),
    ("Output", "``out_valid``, ``out_ready``, ``out_beat[1:0]``, ``out_tag[7:0]``, ``out_error``, ``out_data[511:0]``",
     r"out_.*"),
    ("APB", "``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, "
     "``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``presetn``, ``pclk``", r"apb_.*|presetn|pclk"),
    ("Core clock and reset", "``rst_n``, ``clk``", r"rst_n|clk"),
    ("Scan", "``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``", r"scan_.*"),
)


def matches(rule, name):
    if isinstance(rule, str):
        return re.fullmatch(rule, name) is not None
    bus, low, high = rule
    match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
    return match is not None and low <= int(match.group(1)) <= high


def read_def(path):
    """Die box, units and every pin with its shapes and location."""
    units = None
    die = None
    pins = []
    pin = None
    inside = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = numbers[:4]
                elif words[:1] == ["PINS"]:
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[:1] == ["-"]:
                pin = {"name": words[1], "use": "SIGNAL", "shapes": [], "location": None}
                pins.append(pin)
            if pin is None:
                continue
            if "USE" in words:
                pin["use"] = words[words.index("USE") + 1]
            if "LAYER" in words:
                at = words.index("LAYER")
                layer = words[at + 1]
                x1, y1, x2, y2 = (int(words[at + index]) for index in (3, 4, 7, 8))
                pin["shapes"].append((layer, x1, y1, x2, y2))
            for status in ("FIXED", "PLACED"):
                if status in words:
                    at = words.index(status)
                    orientation = words[at + 5]
                    if orientation != "N":
                        raise ValueError(f"pin {pin['name']} has orientation {orientation}; only N is read")
                    pin["location"] = (int(words[at + 2]), int(words[at + 3]))
    if units is None or die is None or not pins:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    missing = [pin["name"] for pin in pins if pin["location"] is None or not pin["shapes"]]
    if missing:
        raise ValueError(f"pins without a location or shape: {missing[:5]}")
    return units, die, pins


def edge_of(pin, die):
    x, y = pin["location"]
    x_low, y_low, x_high, y_high = die
    distances = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
    edge = min(distances, key=distances.get)
    reach = max(max(abs(value) for value in shape[1:]) for shape in pin["shapes"])
    if distances[edge] > reach:
        raise ValueError(f"pin {pin['name']} does not touch the die edge")
    return edge


def micrometres(value, units):
    return f"{value / units:.3f}"


def span(values, units):
    low, high = min(values), max(values)
    if low == high:
        return micrometres(low, units)
    return f"{micrometres(low, units)} to {micrometres(high, units)}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def pin_rows(units, die, pins):
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    taken = set()
    rows = []
    for label, ports, rule in INTERFACES:
        group = [pin for pin in signals if matches(rule, pin["name"])]
        if not group:
            raise ValueError(f"no pins for the interface {label}")
        twice = [pin["name"] for pin in group if pin["name"] in taken]
        if twice:
            raise ValueError(f"pins in two interfaces: {twice[:5]}")
        taken.update(pin["name"] for pin in group)

        edges = {edge_of(pin, die) for pin in group}
        layers = {shape[0] for pin in group for shape in pin["shapes"]}
        if len(edges) != 1 or len(layers) != 1:
            raise ValueError(f"{label} is on edges {sorted(edges)} and layers {sorted(layers)}")
        edge = edges.pop()

        along = 1 if edge in ("west", "east") else 0
        positions = sorted(pin["location"][along] for pin in group)
        steps = [b - a for a, b in zip(positions, positions[1:])]
        pitch = span(steps, units) if steps else "single pin"
        rows.append([label, ports, edge, layers.pop(), str(len(group)), pitch, span(positions, units)])
    left = sorted(pin["name"] for pin in signals if pin["name"] not in taken)
    if left:
        raise ValueError(f"pins in no interface: {left[:5]}")
    return rows


def supply_rows(units, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        x0, y0 = pin["location"]
        layers = {shape[0] for shape in pin["shapes"]}
        widths = {shape[3] - shape[1] for shape in pin["shapes"]}
        if len(layers) != 1 or len(widths) != 1:
            raise ValueError(f"supply pin {pin['name']} has layers {sorted(layers)} and widths {sorted(widths)}")
        centres = sorted(x0 + (shape[1] + shape[3]) // 2 for shape in pin["shapes"])
        steps = [b - a for a, b in zip(centres, centres[1:])]
        bottoms = [y0 + shape[2] for shape in pin["shapes"]]
        tops = [y0 + shape[4] for shape in pin["shapes"]]
        rows.append([
            f"``{pin['name']}``",
            layers.pop(),
            str(len(centres)),
            micrometres(widths.pop(), units),
            span(steps, units) if steps else "single strap",
            span(centres, units),
            f"{span(bottoms, units)} to {span(tops, units)}",
        ])
    if not rows:
        raise ValueError("no supply pins")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    arguments = parser.parse_args()

    try:
        units, die, pins = read_def(arguments.def_path)
        signal_table = list_table(
            ["Interface", "Ports", "Edge", "Layer", "Pins", "Pitch (um)", "Extent along the edge (um)"],
            pin_rows(units, die, pins))
        supply_table = list_table(
            ["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Strap centres, x (um)", "Extent, y (um)"],
            supply_rows(units, pins))
    except (OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    print(signal_table)
    print()
    print(supply_table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
