#!/usr/bin/env python3
# Output ports taken off a netlist

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a flat netlist's top module into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Find the top module's header
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")

    # Drop the ports from the header's list
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"remove_ports: {args.top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in args.port]
    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]

    # Declare each port as a wire
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")
        print(f"remove_ports: {port} is now a wire of {args.top}")

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
