#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chains traced through a netlist
# =============================================================================
"""scan_chains.py report NETLIST [PARTITION]
scan_chains.py compare LOG NETLIST [PARTITION]
scan_chains.py cut NETLIST OUTPUT CHAIN

report prints each chain's flop count and inversion, in the lines that the
scan testbench prints. At the top, PARTITION is the partition's netlist, whose
chains stand in for each rtu_port instance. compare fails unless the
simulation log holds exactly those lines.

cut writes a copy of NETLIST in which the middle flop of CHAIN takes a
constant on its scan input.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "sim"))
from netlist import Netlist, split_bus  # noqa: E402


def next_stages(netlist, net, parity=0, seen=None):
    """Scan inputs, partition inputs and ports reached through buffers and inverters."""
    seen = seen if seen is not None else set()
    if net in seen:
        return []
    seen.add(net)
    found = []
    if net.startswith("scan_out["):
        found.append(("port", net, parity))
    for name, pin in netlist.loads[net]:
        cell = netlist.cell(name)
        if cell == "rtu_port" and pin.startswith("scan_in["):
            found.append(("partition", (name, int(pin[8:-1])), parity))
        elif pin == "SI" and cell.startswith("SDFH"):
            found.append(("flop", name, parity))
        elif pin == "A" and re.match(r"(BUF|HB)", cell):
            found.extend(next_stages(netlist, netlist.pin(name, "Y"), parity, seen))
        elif pin == "A" and re.match(r"(INV|CKINV)", cell):
            found.extend(next_stages(netlist, netlist.pin(name, "Y"), parity ^ 1, seen))
    return found


def trace(netlist, index, partition=None):
    """Flops of chain index, the chain's flop count and its inversion."""
    net = f"scan_in[{index}]"
    flops, count, parity = [], 0, 0
    while True:
        stages = next_stages(netlist, net)
        if len(stages) != 1:
            raise ValueError(f"chain {index}: {len(stages)} next stages after {net}")
        kind, where, inverted = stages[0]
        parity ^= inverted
        if kind == "port":
            if where != f"scan_out[{index}]":
                raise ValueError(f"chain {index} ends at {where}")
            return flops, count, parity
        if kind == "flop":
            flops.append(where)
            count += 1
            parity ^= 1
            net = netlist.pin(where, "QN")
        else:
            name, chain = where
            _, inner_count, inner_parity = trace(partition, chain)
            count += inner_count
            parity ^= inner_parity
            net = split_bus(netlist.pin(name, "scan_out"))[chain]


def chains(netlist):
    return sorted({int(bit) for bit in re.findall(r"\bscan_in\[(\d+)\]", netlist.text)})


def traced_lines(path, partition_path=None):
    netlist = Netlist(path)
    partition = Netlist(partition_path) if partition_path else None
    for index in chains(netlist):
        _, count, parity = trace(netlist, index, partition)
        yield f"scan: chain {index} length {count} {'inverting' if parity else 'non-inverting'}"


def report(path, partition_path=None):
    for line in traced_lines(path, partition_path):
        print(line)


def compare(log, path, partition_path=None):
    traced = set(traced_lines(path, partition_path))
    with open(log) as simulation:
        simulated = {line.strip() for line in simulation if line.startswith("scan: chain ")}
    for line in sorted(traced - simulated):
        print(f"scan: netlist only: {line[6:]}")
    for line in sorted(simulated - traced):
        print(f"scan: simulation only: {line[6:]}")
    if traced != simulated:
        sys.exit(1)
    print(f"scan: {len(traced)} chain lengths and inversions agree with the netlist")


def cut(path, output, chain):
    netlist = Netlist(path)
    flops, _, _ = trace(netlist, chain)
    victim = flops[len(flops) // 2]
    with open(output, "w") as copy:
        copy.write(netlist.reconnect(victim, "SI", "1'b0"))
    print(f"scan cut: chain {chain} at flop {len(flops) // 2 + 1} of {len(flops)} ({victim.strip()})")


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["report"] and len(arguments) in (2, 3):
        report(*arguments[1:])
    elif arguments[:1] == ["compare"] and len(arguments) in (3, 4):
        compare(*arguments[1:])
    elif arguments[:1] == ["cut"] and len(arguments) == 4:
        cut(arguments[1], arguments[2], int(arguments[3]))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
