# ==========================================================================
# netlist.py: instance reader and pin rewiring for planted faults
# ==========================================================================

import re

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), match.group(2).strip()
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            self.instances[name] = (cell, pins, match.start(3), match.end(3))
            for pin, net in pins.items():
                if pin in ("Y", "QN", "H", "L"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def through_repeaters(self, net, pin):
        """Instances whose PIN a net reaches through buffers and inverters."""
        found, nets, seen = [], [net], set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, load_pin in self.loads.get(net, []):
                cell, pins, _, _ = self.instances[name]
                if load_pin == pin:
                    found.append(name)
                elif REPEATER.match(cell) and load_pin == "A":
                    nets.append(pins["Y"])
        return sorted(set(found))

    def register_behind(self, net):
        """Flop whose QN drives a net through buffers and inverters."""
        while net in self.drivers:
            name, pin = self.drivers[net]
            cell, pins, _, _ = self.instances[name]
            if pin == "QN":
                return name
            if not REPEATER.match(cell):
                break
            net = pins["A"]
        raise SystemExit(f"{net} is driven by no register through repeaters")

    def connect(self, changes):
        """Rewrites pins, given as {(instance, pin): net}, and returns the text."""
        edits = []
        for (name, pin), net in changes.items():
            _, _, start, end = self.instances[name]
            body = self.text[start:end]
            body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", body)
            if count != 1:
                raise SystemExit(f"{name} has {count} {pin} connections")
            edits.append((start, end, body))
        text = self.text
        for start, end, body in sorted(edits, reverse=True):
            text = text[:start] + body + text[end:]
        return text
