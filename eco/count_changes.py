# Instances added and moved by an ECO

import argparse
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")


def read_def(path):
    """Return the components (name: master, place, orientation) and each net's pins."""
    components = {}
    pins = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                place = None
                orientation = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                        place = (statement[index + 2], statement[index + 3])
                        orientation = statement[index + 5]
                components[name] = (master, place, orientation)
            else:
                name = statement[1]
                connections = set()
                index = 2
                while index + 3 < len(statement) and statement[index] == "(":
                    connections.add((statement[index + 1], statement[index + 2]))
                    index += 4
                pins[name] = connections
            statement = []
    return components, pins


def main():
    parser = argparse.ArgumentParser(description="Count the instances that an ECO adds, removes, moves and sizes.")
    parser.add_argument("before", help="DEF of the frozen layout")
    parser.add_argument("after", help="DEF after the ECO")
    parser.add_argument("--budget", type=int, default=400, help="most instances added or moved")
    parser.add_argument("--list", help="file that gets one line for each changed instance")
    parser.add_argument("--highlight", help="file that gets an 'inst NAME' line for each rewired instance but the "
                        "SRAMs and a 'net NAME' line for each net with changed pins, for the change's picture")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail on any instance added, removed, moved or sized and on any fill cell changed")
    arguments = parser.parse_args()

    # Read both layouts
    print(f"count_changes: reading {arguments.before}", flush=True)
    before, before_pins = read_def(arguments.before)
    print(f"count_changes: reading {arguments.after}", flush=True)
    after, after_pins = read_def(arguments.after)

    # Sort the instances
    changes = {"added": [], "removed": [], "moved": [], "sized": []}
    fill = {"added": 0, "removed": 0, "changed": 0}
    for name, (master, place, orientation) in after.items():
        if name not in before:
            if FILL.match(master):
                fill["added"] += 1
            else:
                changes["added"].append((name, master))
            continue
        old_master, old_place, old_orientation = before[name]
        if FILL.match(master) and FILL.match(old_master):
            if (master, place, orientation) != before[name]:
                fill["changed"] += 1
        elif (place, orientation) != (old_place, old_orientation):
            changes["moved"].append((name, master))
        elif master != old_master:
            changes["sized"].append((name, f"{old_master} to {master}"))
    for name, (master, _, _) in before.items():
        if name not in after:
            if FILL.match(master):
                fill["removed"] += 1
            else:
                changes["removed"].append((name, master))

    # Find the rewired instances
    def instance_pins(pins):
        table = {}
        for net, connections in pins.items():
            for instance, pin in connections:
                table[(instance, pin)] = net
        return table

    old_table = instance_pins(before_pins)
    new_table = instance_pins(after_pins)
    rewired = set()
    for key in set(old_table) | set(new_table):
        if old_table.get(key) != new_table.get(key) and key[0] in before and key[0] in after:
            rewired.add(key[0])
    changed_nets = [net for net in set(before_pins) | set(after_pins) if before_pins.get(net) != after_pins.get(net)]

    # Report
    for kind in ("added", "removed", "moved", "sized"):
        print(f"count_changes: {len(changes[kind]):5d} instances {kind}")
    print(f"count_changes: {len(rewired):5d} instances kept in place and rewired")
    print(f"count_changes: {len(changed_nets):5d} nets with changed pins")
    print(f"count_changes: {fill['added']:5d} fill cells added, {fill['removed']} removed and {fill['changed']} changed")
    if arguments.list:
        with open(arguments.list, "w") as stream:
            for kind, entries in changes.items():
                for name, detail in sorted(entries):
                    stream.write(f"{kind} {name} {detail}\n")
            for name in sorted(rewired):
                stream.write(f"rewired {name} {after[name][0]}\n")
        print(f"count_changes: list in {arguments.list}")
    if arguments.highlight:
        with open(arguments.highlight, "w") as stream:
            for name in sorted(rewired):
                if not after[name][0].startswith("RM_"):
                    stream.write(f"inst {name}\n")
            for net in sorted(changed_nets):
                if net in after_pins:
                    stream.write(f"net {net}\n")
    spent = len(changes["added"]) + len(changes["moved"])
    verdict = "within" if spent <= arguments.budget else "over"
    print(f"count_changes: {spent} instances added or moved, {verdict} the budget of {arguments.budget}")
    failed = spent > arguments.budget
    if arguments.metal_only:
        base = sum(len(entries) for entries in changes.values()) + sum(fill.values())
        if base:
            print(f"count_changes: FAIL, not metal-only: {base} instances or fill cells added, removed, moved or sized")
            for kind, entries in changes.items():
                for name, detail in sorted(entries)[:5]:
                    print(f"count_changes:   {kind} {name} {detail}")
            failed = True
        else:
            print("count_changes: metal-only, no instance or fill cell added, removed, moved or sized")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
