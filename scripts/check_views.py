# Hand-off views check

import argparse
import os
import re
import sys

TOP = "almada_tsdf"
CORNERS = ("slow", "typ", "fast")
POWER_PINS = {"VDD", "VSS"}

# Handshake pins that must have arcs, with their clock
ARC_PINS = {
    "pt0_valid": "clk_core",
    "pt0_ready": "clk_core",
    "pt1_valid": "clk_core",
    "pt1_ready": "clk_core",
    "brk_in_valid": "clk_core",
    "brk_in_first": "clk_core",
    "brk_in_ready": "clk_core",
    "brk_out_valid": "clk_core",
    "brk_out_first": "clk_core",
    "brk_out_ready": "clk_core",
    "s_axi_awvalid": "clk_reg",
    "s_axi_awready": "clk_reg",
    "s_axi_wvalid": "clk_reg",
    "s_axi_wready": "clk_reg",
    "s_axi_bvalid": "clk_reg",
    "s_axi_bready": "clk_reg",
    "s_axi_arvalid": "clk_reg",
    "s_axi_arready": "clk_reg",
    "s_axi_rvalid": "clk_reg",
    "s_axi_rready": "clk_reg",
}

# Supply of each corner's library
CORNER_VOLTS = {"slow": 1.08, "typ": 1.2, "fast": 1.32}


def view_names():
    """Return the hand-off's file names."""
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.sdc"]
    names += [f"{TOP}_{corner}.lib" for corner in CORNERS]
    names += [f"{TOP}_{corner}.spef" for corner in CORNERS]
    return names


def read_def(def_file):
    """Return the die size in microns and the signal pin names of a DEF."""
    units = None
    die = None
    pins = set()
    in_pins = False
    name = None
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    pins.add(name)
                if name and re.search(r"\+ USE (POWER|GROUND)", line):
                    pins.discard(name)
    if units is None or die is None:
        raise ValueError(f"{def_file} has no units or die area")
    return (die[0] / units, die[1] / units), pins


def netlist_ports(netlist):
    """Return the port bits of the top module and the number of fill cells."""
    text = open(netlist).read()
    start = text.find(f"module {TOP} ")
    if start < 0:
        start = text.find(f"module {TOP}(")
    if start < 0:
        raise ValueError(f"no module {TOP}")
    end = text.find("endmodule", start)
    body = text[start:end]
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in [part.strip() for part in names.split(",")]:
            if width:
                high, low = [int(value) for value in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    fill = len(re.findall(r"^\s*sg13g2_fill_\d+\s", body, re.M))
    return ports, fill


def compare_pins(found, expected):
    """Describe the difference between two pin sets, or return None."""
    if found == expected:
        return None
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    return f"{len(missing)} pins missing {missing[:4]}, {len(extra)} extra {extra[:4]}"


def check_lef(path, die, ports):
    """Check the abstract's macro, size and pins."""
    text = open(path).read()
    macro = re.search(rf"^MACRO {TOP}\s*$(.*?)^END {TOP}\s*$", text, re.M | re.S)
    if not macro:
        return [f"no MACRO {TOP}"], ""
    body = macro.group(1)
    problems = []
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    if not size:
        problems.append("no SIZE")
        width, height = 0.0, 0.0
    else:
        width, height = float(size.group(1)), float(size.group(2))
        if abs(width - die[0]) > 0.001 or abs(height - die[1]) > 0.001:
            problems.append(f"size {width} x {height} um, the die is {die[0]} x {die[1]} um")
    signal = set()
    supply = set()
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin):
            supply.add(name)
        else:
            signal.add(name)
    difference = compare_pins(signal, ports)
    if difference:
        problems.append(f"{len(signal)} signal pins against {len(ports)} port bits, {difference}")
    if supply != POWER_PINS:
        problems.append(f"supply pins {sorted(supply)}, expected {sorted(POWER_PINS)}")
    return problems, f"{len(signal)} signal pins, {width} x {height} um"


def liberty_pins(cell):
    """Return each pin's text inside a Liberty cell."""
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)', cell)]
    pins = {}
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(cell)
        pins[name] = cell[start:end]
    return pins


def first_delay(pin_text):
    """Return the first clock-to-output rise delay of a pin, or None."""
    match = re.search(r"cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([-\d.eE]+)", pin_text)
    return float(match.group(1)) if match else None


def check_liberty(path, corner, ports):
    """Check a timing model's cell, pins, arcs and corner."""
    text = open(path).read()
    problems = []
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not voltage or abs(float(voltage.group(1)) - CORNER_VOLTS[corner]) > 0.001:
        problems.append(f"nom_voltage {voltage.group(1) if voltage else 'missing'}, expected {CORNER_VOLTS[corner]}")
    start = re.search(rf'\bcell\s*\(\s*"?{TOP}"?\s*\)', text)
    if not start:
        return problems + [f"no cell {TOP}"], "", None
    pins = liberty_pins(text[start.end():])
    difference = compare_pins(set(pins), ports)
    if difference:
        problems.append(f"{len(pins)} pins against {len(ports)} port bits, {difference}")
    for name, clock in ARC_PINS.items():
        related = re.findall(r'related_pin\s*:\s*"?(\w+)"?', pins.get(name, ""))
        if clock not in related:
            problems.append(f"no arc from {clock} at {name}")
    without = sorted(name for name, pin in pins.items() if "timing" not in pin)
    delay = first_delay(pins.get("pt0_ready", ""))
    if delay is None:
        problems.append("no clock-to-output delay at pt0_ready")
    summary = f"{len(pins)} pins, {len(pins) - len(without)} with arcs, pt0_ready clock-to-output {delay} ns"
    return problems, summary, delay


def check_spef(path):
    """Check that the SPEF names the design."""
    with open(path, errors="replace") as stream:
        head = stream.read(4096)
    match = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
    if not match:
        return ["no *DESIGN line"], ""
    if match.group(1) != TOP:
        return [f"design {match.group(1)}, expected {TOP}"], ""
    return [], f"design {TOP}"


def check_sdc(path):
    """Check that the constraints hold both clocks, propagated."""
    text = open(path).read()
    problems = []
    for clock in ("clk_core", "clk_reg"):
        if not re.search(rf"create_clock -name {clock} ", text):
            problems.append(f"no clock {clock}")
        if not re.search(rf"set_propagated_clock \[get_clocks \{{{clock}\}}\]", text):
            problems.append(f"{clock} is not propagated")
    period = re.search(r"create_clock -name clk_core -period ([\d.]+)", text)
    return problems, f"clk_core period {period.group(1) if period else 'missing'} ns, propagated clocks"


def check_gds(path, source):
    """Check the stream's header, its top cell and that it equals the flow's GDS."""
    with open(path, "rb") as stream:
        data = stream.read()
    problems = []
    if data[2:4] != b"\x00\x02":
        problems.append("no GDS header record")
    if TOP.encode() not in data:
        problems.append(f"no cell {TOP}")
    if source:
        with open(source, "rb") as stream:
            if stream.read() != data:
                problems.append(f"differs from {source}")
    return problems, f"{len(data) / 1e6:.1f} MB" + (", equal to the flow's" if source else "")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of the block.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the views come from")
    parser.add_argument("--gds", help="flow's GDS that the view must equal")
    args = parser.parse_args()

    problems = 0

    def report(name, faults, summary):
        nonlocal problems
        if faults:
            problems += len(faults)
            for fault in faults:
                print(f"check_views: {name} FAIL {fault}")
        else:
            print(f"check_views: {name} ok, {summary}")

    # Read the routed design
    die, ports = read_def(args.def_file)
    print(f"check_views: {args.def_file} die {die[0]} x {die[1]} um, {len(ports)} signal port bits")

    # Check that every view is there
    present = set()
    for name in view_names():
        path = os.path.join(args.views, name)
        if not os.path.isfile(path):
            report(name, ["missing"], "")
        elif os.path.getsize(path) == 0:
            report(name, ["empty"], "")
        else:
            present.add(name)

    # Check the netlist's ports against the DEF
    netlist = f"{TOP}.v"
    if netlist in present:
        netlist_bits, fill = netlist_ports(os.path.join(args.views, netlist))
        faults = []
        difference = compare_pins(netlist_bits, ports)
        if difference:
            faults.append(f"{len(netlist_bits)} port bits against the DEF's {len(ports)}, {difference}")
        if fill:
            faults.append(f"{fill} fill cells")
        report(netlist, faults, f"{len(netlist_bits)} port bits, no fill cells")

    # Check the abstract
    lef = f"{TOP}.lef"
    if lef in present:
        report(lef, *check_lef(os.path.join(args.views, lef), die, ports))

    # Check the timing models
    delays = {}
    for corner in CORNERS:
        name = f"{TOP}_{corner}.lib"
        if name in present:
            faults, summary, delay = check_liberty(os.path.join(args.views, name), corner, ports)
            report(name, faults, summary)
            if delay is not None:
                delays[corner] = delay

    # Check that each model has its own corner's delays
    if len(delays) == len(CORNERS):
        ordered = delays["fast"] < delays["typ"] < delays["slow"]
        report("timing models", [] if ordered else [f"pt0_ready delays not ordered fast < typ < slow: {delays}"],
               "pt0_ready delay ordered fast < typ < slow")

    # Check the parasitics
    for corner in CORNERS:
        name = f"{TOP}_{corner}.spef"
        if name in present:
            report(name, *check_spef(os.path.join(args.views, name)))

    # Check the constraints and the GDS
    sdc = f"{TOP}.sdc"
    if sdc in present:
        report(sdc, *check_sdc(os.path.join(args.views, sdc)))
    gds = f"{TOP}.gds"
    if gds in present:
        report(gds, *check_gds(os.path.join(args.views, gds), args.gds))

    if problems:
        print(f"check_views: FAIL, {problems} problem{'s' if problems > 1 else ''} in {args.views}")
        return 1
    print(f"check_views: PASS, {len(view_names())} views in {args.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
