#!/usr/bin/env python3
# =============================================================================
# reset_cut.py : netlist copy with one output register unreset
# =============================================================================
"""reset_cut.py NETLIST OUTPUT PORT

Finds the scan flop behind output PORT (through buffers and inverters) and
writes a copy of NETLIST in which that flop only holds its value: its data
input is its own state through a new inverter, so reset no longer reaches it.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "sim"))
from netlist import Netlist  # noqa: E402


def net_text(net):
    return net + " " if net.startswith("\\") else net


def output_flop(netlist, port):
    net = port
    while net in netlist.drivers:
        name, pin = netlist.drivers[net]
        cell = netlist.cell(name)
        if cell.startswith("SDFH"):
            return name
        if not re.match(r"(BUF|HB|INV|CKINV)", cell):
            break
        net = netlist.pin(name, "A")
    raise ValueError(f"no register found behind {port}")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, output, port = sys.argv[1:]
    netlist = Netlist(path)
    flop = output_flop(netlist, port)
    text = netlist.reconnect(flop, "D", "reset_cut_hold")
    inverter = (f"  wire reset_cut_hold;\n"
                f"  INVx1_ASAP7_75t_R reset_cut_inverter (.A({net_text(netlist.pin(flop, 'QN'))}),\n"
                f"    .Y(reset_cut_hold));\n")
    position = text.rindex("endmodule")
    with open(output, "w") as copy:
        copy.write(text[:position] + inverter + text[position:])
    print(f"reset cut: {port} held by {flop.strip()} without reset")


if __name__ == "__main__":
    main()
