"""Reader for the flat gate netlist that the layout writes."""

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def lef_pin_directions(paths):
    """Map each master to its output pins, read from LEF."""
    outputs = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    if words[1] == "OUTPUT":
                        outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return outputs


class Netlist:
    def __init__(self, path, lefs):
        with open(path) as source:
            text = source.read()
        if re.search(r"^\s*assign\b", text, re.M):
            raise ValueError(f"{path}: assign statements are not handled")
        self.text = text
        self.outputs = lef_pin_directions(lefs)

        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

        self.instances = {}
        self.spans = {}
        self.driver = {}
        self.loads = {}
        unknown = set()
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            name = name.lstrip("\\")
            if master in KEYWORDS:
                continue
            if master not in self.outputs:
                unknown.add(master)
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                pins[pin] = net
                if net.startswith("{") or net.startswith("1'b"):
                    continue
                if pin in self.outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.instances[name] = (master, pins)
            self.spans[name] = match.span()
        if unknown:
            raise ValueError(f"{path}: masters without LEF: {' '.join(sorted(unknown))}")

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def with_pins(self, changes):
        """Netlist text with instance pins connected anew, {(instance, pin): net}."""
        by_instance = {}
        for (name, pin), net in changes.items():
            by_instance.setdefault(name, []).append((pin, net))
        text = self.text
        for name in sorted(by_instance, key=lambda item: self.spans[item][0], reverse=True):
            start, end = self.spans[name]
            body = text[start:end]
            for pin, net in by_instance[name]:
                replacement = f".{pin}({net})"
                body, count = re.subn(rf"\.{pin}\s*\([^()]*\)", lambda match: replacement, body)
                if count != 1:
                    raise ValueError(f"{name} has no single pin {pin}")
            text = text[:start] + body + text[end:]
        return text
