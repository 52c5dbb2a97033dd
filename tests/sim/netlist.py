# =============================================================================
# netlist.py : reader of flat gate-level Verilog netlists
# =============================================================================

import re
from collections import defaultdict

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def split_bus(text):
    """Bits of a concatenation, least significant first."""
    text = text.strip()
    if not text.startswith("{"):
        return [text]
    return [bit.strip() for bit in reversed(text[1:-1].split(","))]


class Netlist:
    """Instances of one module, with the loads and the driver of each net.

    A hierarchical instance (rtu_port) keeps its buses whole in pins, and
    its bits appear in loads and drivers as PORT[BIT].
    """

    def __init__(self, path):
        with open(path) as netlist:
            self.text = netlist.read()
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        position = 0
        for end in re.finditer(r";", self.text):
            statement = self.text[position:end.end()]
            position = end.end()
            match = STATEMENT.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if net.startswith("{"):
                    for bit, net_bit in enumerate(split_bus(net)):
                        self.loads[net_bit].append((name, f"{pin}[{bit}]"))
                elif pin in OUTPUTS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1][pin]

    def reconnect(self, name, pin, net):
        """Text of the netlist with one pin of one instance moved to net."""
        pattern = re.compile(r"(\s" + re.escape(name) + r"\s*\([^;]*?\." + pin + r"\()"
                             + re.escape(self.pin(name, pin)) + r"(\s*\))", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + net + match.group(2), self.text, count=1)
        if count != 1:
            raise ValueError(f"no pin {pin} found on {name}")
        return text
