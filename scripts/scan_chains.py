#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO", "A_DOUT"}
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate|inv)")
CLOCK_CELLS = re.compile(r"^sg13g2_(buf|dlygate|inv|slgcp|lgcp)")
INVERTING_CELLS = re.compile(r"^sg13g2_inv")


class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
        if not module:
            sys.exit(f"scan_chains: no module {top} in {path}")
        body = re.sub(r"//[^\n]*|/\*.*?\*/", "", module.group(1), flags=re.S)
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_of_net = {}

        # Read the statements
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words or statement.startswith("("):
                continue
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
            elif words[0] in ("wire", "assign", "supply0", "supply1"):
                if words[0] == "assign":
                    left, right = (side.strip() for side in words[1].split("=", 1))
                    self.cells[f"assign {left}"] = ("assign", {"A": right, "X": left})
            else:
                self.instance(statement)

        # Index the connections
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (cell == "assign" and pin == "X"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def statements(body):
        # Split on semicolons outside escaped names
        statement = []
        for token in re.finditer(r"\\\S+\s|[^\\;]+|;|\\", body):
            if token.group(0) == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(token.group(0))

    def declare(self, direction, text):
        match = re.match(r"(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)", text.strip(), re.S)
        high, low, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if high is None:
                bits = [name]
            else:
                step = 1 if int(high) >= int(low) else -1
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            for bit in bits:
                (self.inputs if direction == "input" else self.outputs).add(bit)
                self.port_of_net[bit] = bit

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*(?:#\s*\(.*?\)\s*)?\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"scan_chains: cannot read the statement '{statement[:80]}'")
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            net = net.strip()
            if net:
                pins[pin] = net
        self.cells[name.strip()] = (cell, pins)

    def flops(self):
        return [name for name, (cell, pins) in self.cells.items() if "SCD" in pins or cell.startswith("sg13g2_sdf")]

    def forward(self, net):
        """Follow a net through buffers and inverters to scan inputs and scan outputs."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out["):
                found.append(("port", net, inversions))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.cells[name]
                if pin == "SCD":
                    found.append(("flop", name, inversions))
                elif (cell == "assign" or PASS_CELLS.match(cell)) and pin == "A":
                    output = pins.get("X", pins.get("Y"))
                    if output:
                        pending.append((output, inversions + (1 if INVERTING_CELLS.match(cell) else 0)))
        return found

    def clock_port(self, flop):
        """Trace a flop's clock back through buffers and clock gates to its input port."""
        net = self.cells[flop][1].get("CLK")
        for _ in range(256):
            if net is None:
                return None
            if net in self.inputs:
                return net
            if net not in self.driver:
                return None
            name, _pin = self.driver[net]
            cell, pins = self.cells[name]
            if not (cell == "assign" or CLOCK_CELLS.match(cell)):
                return None
            net = pins.get("CLK", pins.get("A"))
        return None


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist from scan_in to scan_out.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="almada_tsdf")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lengths", help="write 'chain length inversions' lines for the shift bench")
    parser.add_argument("--cut", help="a case file naming 'chain N flop K': write a copy with that flop's scan input open")
    parser.add_argument("--cut-output", help="the netlist copy for --cut")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    flops = netlist.flops()
    print(f"scan_chains: {args.netlist}: {len(netlist.cells)} cells, {len(flops)} scan flops")

    # Set the spare flops apart: a spare's clock is tied low and its output is open
    spares = []
    for flop in flops:
        cell, pins = netlist.cells[flop]
        driver = netlist.driver.get(pins.get("CLK"))
        tied = driver is not None and netlist.cells[driver[0]][0] == "sg13g2_tielo"
        if tied and not netlist.loads.get(pins.get("Q")):
            spares.append(flop)
    flops = [flop for flop in flops if flop not in set(spares)]
    print(f"scan_chains: {len(spares)} spare flops with the clock tied low and the output open, on no chain")

    # Trace each chain
    faults = []
    chains = []
    on_chain = set()
    for index in range(args.chains):
        port = f"scan_in[{index}]"
        members = []
        inversions = 0
        end = None
        net = port
        while True:
            found = netlist.forward(net)
            next_flops = [item for item in found if item[0] == "flop"]
            ports = [item for item in found if item[0] == "port"]
            if len(next_flops) + len(ports) != 1:
                names = ", ".join(item[1] for item in found) or "nothing"
                where = members[-1] if members else port
                faults.append(f"chain {index}: {where} leads to {names}")
                break
            kind, name, step_inversions = found[0]
            inversions += step_inversions
            if kind == "port":
                end = name
                break
            if name in on_chain or name in members:
                faults.append(f"chain {index}: {name} is reached twice")
                break
            members.append(name)
            net = netlist.cells[name][1].get("Q")
        on_chain.update(members)

        # Check the end and the clock
        if end is not None and end != f"scan_out[{index}]":
            faults.append(f"chain {index}: ends at {end}")
        clocks = sorted({str(netlist.clock_port(flop)) for flop in members})
        if len(clocks) > 1:
            faults.append(f"chain {index}: mixes the clocks {' '.join(clocks)}")
        broken = end != f"scan_out[{index}]"
        chains.append((index, 0 if broken else len(members), inversions % 2, clocks))
        state = "BROKEN" if broken else "ok"
        print(f"scan_chains: chain {index:2d}  {'/'.join(clocks) or '-':8s}  {len(members):4d} flops  "
              f"inversions {inversions}  {state}")

    # Check that every scan flop is on a chain
    left = [flop for flop in flops if flop not in on_chain]
    if left:
        faults.append(f"{len(left)} scan flops on no chain, such as {left[0]}")

    # Sum up by clock
    by_clock = defaultdict(lambda: [0, 0])
    for index, length, inverted, clocks in chains:
        for clock in clocks:
            by_clock[clock][0] += 1
            by_clock[clock][1] += length
    for clock, (count, total) in sorted(by_clock.items()):
        print(f"scan_chains: {clock}: {count} chains, {total} flops")
    lengths = [length for _index, length, _inverted, _clocks in chains]
    print(f"scan_chains: lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} of {len(flops)} flops stitched")

    # Write the lengths for the shift bench
    if args.lengths:
        with open(args.lengths, "w") as output:
            for index, length, inverted, _clocks in chains:
                output.write(f"{index} {length} {inverted}\n")

    # Open one flop's scan input in a copy
    if args.cut:
        lines = [line.split() for line in open(args.cut) if line.strip() and not line.startswith("#")]
        chain, position = int(lines[0][1]), int(lines[0][3])
        net = f"scan_in[{chain}]"
        for _ in range(position):
            victim = [item for item in netlist.forward(net) if item[0] == "flop"][0][1]
            net = netlist.cells[victim][1]["Q"]
        text = open(args.netlist).read()
        start = re.search(r"^\s*\S+\s+" + re.escape(victim) + r"\s*\(", text, re.M).start()
        stop = text.index(";", start)
        block = re.sub(r"\.SCD\s*\([^()]*\)", ".SCD()", text[start:stop], count=1)
        open(args.cut_output, "w").write(text[:start] + block + text[stop:])
        print(f"scan_chains: chain {chain} cut at flop {position}, {victim}, in {args.cut_output}")
        return

    for fault in faults:
        print(f"scan_chains: FAULT {fault}")
    if faults:
        sys.exit(1)
    print("scan_chains: every chain runs from its scan_in to its scan_out on one clock")


if __name__ == "__main__":
    main()
