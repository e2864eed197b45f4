# Nets whose extracted wires fall apart

import argparse
import sys


def read_nets(path):
    """Yield each net's name, connection points and resistor pairs from a SPEF file."""
    names = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            if words[0] == "*D_NET":
                net = {"name": names.get(words[1], words[1]), "id": words[1], "points": [], "pairs": []}
                section = None
            elif net is None:
                continue
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                yield net
                net = None
                section = None
            elif section == "*CONN" and words[0] in ("*I", "*P"):
                net["points"].append(words[1])
            elif section == "*RES" and len(words) >= 4:
                net["pairs"].append((words[1], words[2]))


def pieces(net):
    """Count the connected pieces that hold the net's connection points."""
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in net["pairs"]:
        parent[find(first)] = find(second)
    return len({find(point) for point in net["points"]})


def main():
    parser = argparse.ArgumentParser(description="List the nets whose extracted resistors leave a pin apart from the rest.")
    parser.add_argument("spef", help="extracted SPEF")
    arguments = parser.parse_args()

    # Check every net with wires
    checked = 0
    split = []
    for net in read_nets(arguments.spef):
        if not net["pairs"] or len(net["points"]) < 2:
            continue
        checked += 1
        if pieces(net) > 1:
            split.append(net["name"])
    for name in split:
        print(f"split_nets: {name}")
    print(f"split_nets: {len(split)} of {checked} nets with wires fall apart in {arguments.spef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
