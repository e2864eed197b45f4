# Hand-off views check

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

TOP = "almada_tsdf"
DATABASE_TOP = "almada_tsdf"
CORNERS = ("slow", "typ", "fast")
SETTINGS_LISTS = {"slow": "slow_libs", "typ": "typical_libs", "fast": "fast_libs"}
POWER_PINS = {"VDD", "VSS"}
CLOCKS = ("clk_core", "clk_reg")
TEST_PINS = ("scan_en", "test_mode")
CHIP_LAYER = "TopMetal2"
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Constraint files and the value of the test pins in each mode
SDC_FILES = {"func": f"{TOP}.sdc", "shift": f"{TOP}_shift.sdc"}
TEST_PIN_VALUE = {"func": "0", "shift": "1"}

# Output pins of the kit's cells and SRAM, and the cells that pass a value on
OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO", "A_DOUT"}
TIE_PINS = {"L_HI", "L_LO"}
PASS_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FILL_CELLS = re.compile(r"^sg13g2_fill_\d+$")

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_case_analysis", "set_input_delay",
    "set_output_delay", "set_load", "set_driving_cell", "set_input_transition", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_disable_timing", "set_max_fanout", "set_max_capacitance",
    "set_max_transition", "set_timing_derate", "set_units", "set_sense", "group_path",
}


def view_names():
    """Return the hand-off's file names."""
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v"] + list(SDC_FILES.values())
    names += [f"{TOP}_{corner}.lib" for corner in CORNERS]
    names += [f"{TOP}_{corner}.spef" for corner in CORNERS]
    return names


def ports_text(names):
    """Shorten a list of port names for a message."""
    names = sorted(names)
    return ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")


def compare_pins(found, expected):
    """Describe the difference between two pin sets, or return None."""
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    if not missing and not extra:
        return None
    parts = []
    if missing:
        parts.append(f"{len(missing)} missing ({ports_text(missing)})")
    if extra:
        parts.append(f"{len(extra)} extra ({ports_text(extra)})")
    return ", ".join(parts)


def compare_directions(found, expected):
    """Describe pins whose direction differs from the DEF's, or return None."""
    wrong = [name for name in found if name in expected and found[name] != expected[name]]
    if not wrong:
        return None
    return f"{len(wrong)} pins with another direction than the DEF's ({ports_text(wrong)})"


def kit_corners(settings):
    """Return each corner's voltage and temperature from the first kit library that the flow reads."""
    script = f"proc set_thread_count {{args}} {{}}\nsource {{{settings}}}\n"
    script += "".join(f"puts [lindex ${name} 0]\n" for name in SETTINGS_LISTS.values())
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=REPO)
    if result.returncode != 0:
        raise ValueError(f"cannot read the flow settings {settings}: {result.stderr.strip()}")
    libraries = result.stdout.split()
    if len(libraries) != len(SETTINGS_LISTS):
        raise ValueError(f"expected {len(SETTINGS_LISTS)} kit libraries from {settings}, got {libraries}")
    corners = {}
    for corner, path in zip(SETTINGS_LISTS, libraries):
        with open(path) as stream:
            head = stream.read(200000)
        voltage = re.search(r"\bnom_voltage\s*:\s*([-\d.eE]+)", head)
        temperature = re.search(r"\bnom_temperature\s*:\s*([-\d.eE]+)", head)
        if not voltage or not temperature:
            raise ValueError(f"{path} has no nom_voltage or nom_temperature")
        corners[corner] = (float(voltage.group(1)), float(temperature.group(1)), os.path.basename(path))
    return corners


def read_def(def_file):
    """Return the design name, the die size in microns and the signal pins with their direction."""
    units = None
    die = None
    design = None
    pins = {}
    name = None
    in_pins = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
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
                    pins[name] = None
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                if name and direction:
                    pins[name] = direction.group(1).lower()
                if name and re.search(r"\+ USE (POWER|GROUND)", line):
                    pins.pop(name, None)
                    name = None
    if units is None or die is None or design is None or not pins:
        raise ValueError(f"{def_file} has no design name, units, die area or pins")
    return design, (die[0] / units, die[1] / units), pins


class Netlist:
    """Ports and connections of the top module of a flat netlist."""

    def __init__(self, path):
        text = open(path).read()
        module = re.search(rf"^\s*module\s+{TOP}\b(.*?)^\s*endmodule", text, re.M | re.S)
        if not module:
            raise ValueError(f"no module {TOP}")
        body = re.sub(r"//[^\n]*|/\*.*?\*/", "", module.group(1), flags=re.S)
        self.ports = {}
        self.cells = Counter()
        self.connections = defaultdict(list)
        self.instances = {}
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                self.declare(statement)
            elif word in ("wire", "supply0", "supply1", "assign"):
                continue
            else:
                self.instance(statement)

    def declare(self, statement):
        match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if not match:
            raise ValueError(f"cannot read the declaration '{statement[:60]}'")
        direction, high, low, names = match.groups()
        for name in (part.strip() for part in names.split(",")):
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"cannot read the statement '{statement[:60]}'")
        cell, name, body = match.groups()
        name = name.replace("\\", "")
        self.cells[cell] += 1
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            net = net.strip().replace("\\", "").strip()
            if net.startswith("{") and net.endswith("}"):
                # A bus pin joins its bits' nets, the most significant bit first
                bits = [part.strip() for part in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    bit_pin = f"{pin}[{len(bits) - 1 - index}]"
                    if bit and not re.match(r"^\d+'[bhd]", bit):
                        pins[bit_pin] = bit
                        self.connections[bit].append((name, bit_pin))
            elif net:
                pins[pin] = net
                self.connections[net].append((name, pin))
        self.instances[name] = (cell, pins)

    def loaded_inputs(self):
        """Return the input ports that reach at least one cell pin."""
        return {port for port, direction in self.ports.items() if direction == "input" and self.connections.get(port)}

    def constant_outputs(self):
        """Return the output ports that buffers and inverters drive from a tie cell."""
        constant = set()
        for port, direction in self.ports.items():
            if direction != "output":
                continue
            net = port
            for _ in range(64):
                drivers = [(name, pin) for name, pin in self.connections.get(net, []) if pin in OUTPUT_PINS]
                if len(drivers) != 1:
                    break
                name, pin = drivers[0]
                cell, pins = self.instances[name]
                if pin in TIE_PINS:
                    constant.add(port)
                    break
                if not PASS_CELLS.match(cell) or "A" not in pins:
                    break
                net = pins["A"]
        return constant

    def nets(self):
        """Return every net name and those with two or more terminals, ports counted."""
        named = set(self.connections) | set(self.ports)
        joined = {net for net, pins in self.connections.items() if len(pins) + (net in self.ports) >= 2}
        return named, joined


def check_netlist(netlist, pins):
    """Check the netlist's ports against the DEF and that it holds no fill cells."""
    problems = []
    difference = compare_pins(netlist.ports, pins)
    if difference:
        problems.append(f"{len(netlist.ports)} port bits against the DEF's {len(pins)}: {difference}")
    directions = compare_directions(netlist.ports, pins)
    if directions:
        problems.append(directions)
    fill = sum(count for cell, count in netlist.cells.items() if FILL_CELLS.match(cell))
    if fill:
        problems.append(f"{fill} fill cells")
    instances = sum(netlist.cells.values())
    return problems, f"{len(netlist.ports)} port bits, {instances} instances, no fill cells"


def supply_geometry(name, pin):
    """Describe a supply pin's shapes: layers, stripes, width, direction and pitch."""
    shapes = []
    layer = None
    for line in pin.splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if match:
            shapes.append((layer, *[float(value) for value in match.groups()]))
    layers = Counter(shape[0] for shape in shapes)
    vertical = [shape for shape in shapes if shape[4] - shape[2] > shape[3] - shape[1]]
    horizontal = [shape for shape in shapes if shape not in vertical]
    text = f"{name}: {len(shapes)} shapes on {', '.join(sorted(layers))}"
    for label, group, across in (("north-south", vertical, 1), ("east-west", horizontal, 2)):
        if not group:
            continue
        widths = Counter(round(shape[across + 2] - shape[across], 3) for shape in group)
        centres = sorted({round((shape[across] + shape[across + 2]) / 2, 3) for shape in group})
        pitches = Counter(round(second - first, 3) for first, second in zip(centres, centres[1:]))
        pitch = f" at {pitches.most_common(1)[0][0]} um pitch" if pitches else ""
        text += (f", {len(centres)} {label} stripes {'/'.join(str(width) for width in widths)} um wide{pitch}"
                 f" from {centres[0]} to {centres[-1]} um")
    return shapes, text


def check_lef(path, die, pins, netlist):
    """Check the abstract's macro, size, pins, antenna data and supplies."""
    text = open(path).read()
    macro = re.search(rf"^MACRO {TOP}\s*$(.*?)^END {TOP}\s*$", text, re.M | re.S)
    if not macro:
        return [f"no MACRO {TOP}"], "", []
    body = macro.group(1)
    problems = []
    if not re.search(rf"^\s*FOREIGN {TOP}\b", body, re.M):
        problems.append(f"no FOREIGN {TOP}")
    if not re.search(r"^\s*CLASS BLOCK\s*;", body, re.M):
        problems.append("not CLASS BLOCK")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    width, height = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
    if not size:
        problems.append("no SIZE")
    elif abs(width - die[0]) > 0.001 or abs(height - die[1]) > 0.001:
        problems.append(f"size {width} x {height} um, the DEF's die is {die[0]} x {die[1]} um")

    # Sort the pins into signal and supply
    signal = {}
    supply = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin):
            supply[name] = pin
        else:
            direction = re.search(r"DIRECTION (\w+)", pin)
            signal[name] = (direction.group(1).lower() if direction else None, pin)
    difference = compare_pins(signal, pins)
    if difference:
        problems.append(f"{len(signal)} signal pins against the DEF's {len(pins)}: {difference}")
    directions = compare_directions({name: pin[0] for name, pin in signal.items()}, pins)
    if directions:
        problems.append(directions)

    # Check the antenna data of every pin that meets a gate or a driver
    antenna = 0
    if netlist is None:
        problems.append("antenna data not checked: the netlist could not be read")
    else:
        loaded = netlist.loaded_inputs()
        bare = []
        for name, (direction, pin) in signal.items():
            wanted = "ANTENNADIFFAREA" if direction == "output" else "ANTENNAGATEAREA"
            if direction == "output" or name in loaded:
                if wanted in pin:
                    antenna += 1
                else:
                    bare.append(name)
        if bare:
            problems.append(f"{len(bare)} connected pins without antenna data ({ports_text(bare)})")

    # Check the supplies and the layer left to the chip
    if set(supply) != POWER_PINS:
        problems.append(f"supply pins {sorted(supply)}, expected {sorted(POWER_PINS)}")
    geometry = []
    for name in sorted(supply):
        shapes, description = supply_geometry(name, supply[name])
        geometry.append(description)
        if not shapes:
            problems.append(f"supply pin {name} has no shapes")
    if re.search(rf"^\s*LAYER {CHIP_LAYER}\b", body, re.M):
        problems.append(f"the abstract uses {CHIP_LAYER}, which belongs to the chip")
    summary = f"{width} x {height} um, {len(signal)} signal pins, {antenna} with antenna data, {len(supply)} supply pins"
    return problems, summary, geometry


def read_sdc(path):
    """Return the commands of a constraints file, each as one line."""
    commands = []
    pending = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append((number, pending + line))
            pending = ""
    if pending:
        commands.append((number, pending))
    return commands


def sdc_ports(command):
    """Return the port names that a command names."""
    names = []
    for braced, bare in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", command):
        names += (braced or bare).split()
    return names


def check_sdc(path, mode, pins):
    """Check one mode's clocks, test pins and port delays; return the clock of each timed port."""
    problems = []
    periods = {}
    propagated = set()
    cases = {}
    clock_of = defaultdict(set)
    delays = defaultdict(set)
    bounded = set()
    for number, command in read_sdc(path):
        word = command.split(None, 1)[0]
        if word not in SDC_COMMANDS:
            problems.append(f"line {number}: unknown command {word}")
            continue
        if word == "create_clock":
            name = re.search(r"-name\s+\{?(\S+?)\}?\s", command)
            period = re.search(r"-period\s+([\d.]+)", command)
            sources = sdc_ports(command)
            if not name or not period:
                problems.append(f"line {number}: cannot read the clock")
                continue
            periods[name.group(1)] = float(period.group(1))
            if sources != [name.group(1)]:
                problems.append(f"clock {name.group(1)} is on {sources}, not on its own port")
        elif word == "set_propagated_clock":
            propagated.update(re.findall(r"get_clocks\s+\{?([^}\]\s]+)", command))
        elif word == "set_case_analysis":
            value = command.split()[1]
            for port in sdc_ports(command):
                cases[port] = value
        elif word in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock\s+\[get_clocks\s+\{?([^}\]\s]+)", command)
            sides = [side for side in ("-max", "-min") if f" {side} " in f" {command} "] or ["-max", "-min"]
            for port in sdc_ports(command):
                if clock:
                    clock_of[port].add(clock.group(1))
                delays[port].update(f"{word[4:]}{side}" for side in sides)
        elif word == "set_max_delay" and " -from " in command:
            start = command.split(" -from ", 1)[1]
            bounded.update(sdc_ports(re.split(r"\s-(?:to|through|rise_to|fall_to)\s", start)[0]))

    # Check the clocks
    for clock in CLOCKS:
        if clock not in periods:
            problems.append(f"no clock {clock}")
        elif clock not in propagated:
            problems.append(f"{clock} is not propagated")
    if all(clock in periods for clock in CLOCKS):
        ratio = periods["clk_reg"] / periods["clk_core"]
        wanted = 2.0 if mode == "func" else 1.0
        if abs(ratio - wanted) > 0.001:
            problems.append(f"clk_reg has {ratio:.3f} times the period of clk_core, expected {wanted:g} in mode {mode}")

    # Check the test pins
    for pin in TEST_PINS:
        if cases.get(pin) != TEST_PIN_VALUE[mode]:
            problems.append(f"{pin} held at {cases.get(pin, 'nothing')}, expected {TEST_PIN_VALUE[mode]} in mode {mode}")

    # Check that every port is constrained
    loose = []
    for port, direction in pins.items():
        if port in CLOCKS or port in cases:
            continue
        if direction == "output":
            if delays[port] != {"output_delay-max", "output_delay-min"}:
                loose.append(port)
        elif delays[port] != {"input_delay-max", "input_delay-min"} and port not in bounded:
            loose.append(port)
    if loose:
        problems.append(f"{len(loose)} ports without both delays or a bound ({ports_text(loose)})")
    unknown = [port for port in set(delays) | set(cases) | bounded if port not in pins]
    if unknown:
        problems.append(f"{len(unknown)} ports that the DEF does not have ({ports_text(unknown)})")
    summary = ", ".join(f"{clock} {periods.get(clock, 'missing')} ns" for clock in CLOCKS)
    summary += f", {' '.join(f'{pin}={cases.get(pin)}' for pin in TEST_PINS)}, {len(delays)} ports with delays"
    return problems, summary, clock_of, set(cases)


def liberty_pins(cell):
    """Return each pin's text inside a Liberty cell."""
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)', cell)]
    pins = {}
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(cell)
        pins[name] = cell[start:end]
    return pins


def check_liberty(path, corner, pins, kit, clock_of, live):
    """Check a timing model's corner, cell, pins and arcs; return its first clock-to-output delays."""
    text = open(path).read()
    problems = []
    library = re.search(r'^\s*library\s*\(\s*"?([^")]+?)"?\s*\)', text, re.M)
    if not library or library.group(1) != f"{TOP}_{corner}":
        problems.append(f"library {library.group(1) if library else 'missing'}, expected {TOP}_{corner}")

    # Check the corner against the kit's library
    volts, degrees, kit_name = kit[corner]
    voltage = re.search(r"\bnom_voltage\s*:\s*([-\d.eE]+)", text)
    temperature = re.search(r"\bnom_temperature\s*:\s*([-\d.eE]+)", text)
    supply = re.search(r'voltage_map\s*\(\s*"?VDD"?\s*,\s*([-\d.eE]+)', text)
    for label, found, wanted in (("nom_voltage", voltage, volts), ("nom_temperature", temperature, degrees),
                                 ("VDD voltage_map", supply, volts)):
        if not found or abs(float(found.group(1)) - wanted) > 0.001:
            problems.append(f"{label} {found.group(1) if found else 'missing'}, {kit_name} has {wanted:g}")

    # Check the pins
    start = re.search(rf'\bcell\s*\(\s*"?{TOP}"?\s*\)', text)
    if not start:
        return problems + [f"no cell {TOP}"], "", {}
    cell = liberty_pins(text[start.end():])
    difference = compare_pins(cell, pins)
    if difference:
        problems.append(f"{len(cell)} pins against the DEF's {len(pins)}: {difference}")
    directions = {}
    for name, pin in cell.items():
        direction = re.search(r"direction\s*:\s*(\w+)", pin)
        directions[name] = direction.group(1) if direction else None
    wrong = compare_directions(directions, pins)
    if wrong:
        problems.append(wrong)
    clocks = sorted(name for name, pin in cell.items() if re.search(r"\bclock\s*:\s*true", pin))
    if clocks != sorted(CLOCKS):
        problems.append(f"clock pins {clocks}, expected {sorted(CLOCKS)}")

    # Check that each connected pin has arcs from its own clock
    without = []
    strange = []
    if live is None:
        problems.append("arcs not checked: the netlist or the functional constraints could not be read")
    else:
        for name in sorted(live):
            if name in CLOCKS or name not in cell:
                continue
            related = set(re.findall(r'related_pin\s*:\s*"?(\w+)"?', cell[name]))
            if not related:
                without.append(name)
            elif not related <= set(CLOCKS):
                strange.append(name)
            elif clock_of.get(name) and not clock_of[name] <= related:
                print(f"check_views: {os.path.basename(path)} note: {name} has arcs from {' '.join(sorted(related))}, "
                      f"and the constraints budget it against {' '.join(sorted(clock_of[name]))}")
    if without:
        problems.append(f"{len(without)} connected pins without arcs ({ports_text(without)})")
    if strange:
        problems.append(f"{len(strange)} pins with arcs from a pin that is no clock ({ports_text(strange)})")

    # Take the first clock-to-output delay of each output
    delays = {}
    for name, pin in cell.items():
        match = re.search(r"timing_type\s*:\s*rising_edge;.*?cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([-\d.eE]+)",
                          pin, re.S)
        if match:
            delays[name] = float(match.group(1))
    timed = sum(1 for pin in cell.values() if "timing" in pin)
    summary = f"{volts:g} V, {degrees:g} C, {len(cell)} pins, {timed} with arcs"
    if delays:
        summary += f", clock-to-output up to {max(delays.values()):.3f} ns"
    return problems, summary, delays


def check_spef(path, pins, netlist_nets):
    """Check the parasitics' design, ports and nets."""
    problems = []
    design = None
    scale = None
    names = {}
    ports = {}
    nets = set()
    capacitance = 0.0
    section = None
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                fields = line.split()
                nets.add(names.get(fields[1], fields[1]).replace("\\", ""))
                capacitance += float(fields[2])
                section = None
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "map" and re.match(r"\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == "ports" and line.strip():
                fields = line.split()
                ports[names.get(fields[0], fields[0]).replace("\\", "")] = fields[1] if len(fields) > 1 else None
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}.get(unit.upper(), float("nan"))
            elif line.startswith("*NAME_MAP"):
                section = "map"
    if design != TOP:
        problems.append(f"design {design}, expected {TOP}")
    if scale is None or scale != scale:
        problems.append("no *C_UNIT in pF or fF")
        scale = 0.0
    difference = compare_pins(ports, pins)
    if difference:
        problems.append(f"{len(ports)} ports against the DEF's {len(pins)}: {difference}")
    wanted = {"input": "I", "output": "O", "inout": "B"}
    wrong = [port for port, kind in ports.items() if port in pins and wanted.get(pins[port]) != kind]
    if wrong:
        problems.append(f"{len(wrong)} ports with another direction than the DEF's ({ports_text(wrong)})")
    if netlist_nets is None:
        problems.append("nets not checked: the netlist could not be read")
    else:
        named, joined = netlist_nets
        foreign = nets - named
        bare = joined - nets
        if foreign:
            problems.append(f"{len(foreign)} nets that the netlist does not have ({ports_text(foreign)})")
        if bare:
            problems.append(f"{len(bare)} connected nets of the netlist without parasitics ({ports_text(bare)})")
    return problems, f"design {design}, {len(nets)} nets, {capacitance * scale:.1f} pF in all"


def check_gds(path, die, source):
    """Check the stream's one top cell and its extent, and that it equals the flow's GDS."""
    try:
        import klayout.db as db
    except ImportError:
        return ["cannot read GDS: no klayout module in this Python"], ""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return [f"cannot read: {error}"], ""
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        problems.append(f"top cells {tops}, expected {TOP}")
        return problems, ""
    box = layout.top_cell().dbbox()
    size = (box.right - box.left, box.top - box.bottom)
    if abs(box.left) > layout.dbu or abs(box.bottom) > layout.dbu or \
            abs(size[0] - die[0]) > layout.dbu or abs(size[1] - die[1]) > layout.dbu:
        problems.append(f"extent {box}, the DEF's die is 0,0 to {die[0]},{die[1]} um")
    if source and TOP == DATABASE_TOP:
        with open(path, "rb") as first, open(source, "rb") as second:
            if first.read() != second.read():
                problems.append(f"differs from {source}")
    elif source:
        # A renamed view must equal the flow's GDS but for its top cell's name
        flow = db.Layout()
        flow.read(source)
        if [cell.name for cell in flow.top_cells()] != [DATABASE_TOP]:
            problems.append(f"{source} has no single top cell {DATABASE_TOP}")
        else:
            flow.rename_cell(flow.top_cell().cell_index(), TOP)
            if not db.LayoutDiff().compare(layout, flow):
                problems.append(f"differs from {source} beyond the top cell's name")
    summary = f"top cell {TOP}, {size[0]:.2f} x {size[1]:.2f} um, {os.path.getsize(path) / 1e6:.1f} MB"
    if source and TOP != DATABASE_TOP:
        return problems, summary + f", equal to the flow's but for the top cell's name {DATABASE_TOP}"
    return problems, summary + (", equal to the flow's" if source else "")


def main():
    global TOP, SDC_FILES
    parser = argparse.ArgumentParser(description="Check the hand-off views of the block.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the views come from")
    parser.add_argument("--gds", help="flow's GDS that the view must equal")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings that name each corner's libraries")
    parser.add_argument("--cell", default=TOP, help="cell name of the views, where it differs from the database's")
    args = parser.parse_args()
    TOP = args.cell
    SDC_FILES = {"func": f"{TOP}.sdc", "shift": f"{TOP}_shift.sdc"}

    problems = 0

    def report(name, faults, summary):
        nonlocal problems
        if faults:
            problems += len(faults)
            for fault in faults:
                print(f"check_views: {name} FAIL {fault}", flush=True)
        else:
            print(f"check_views: {name} ok, {summary}", flush=True)

    def run(name, check, *arguments):
        """Run one check; a check that cannot run fails."""
        try:
            result = check(*arguments)
        except (OSError, ValueError, IndexError, KeyError) as error:
            report(name, [f"cannot check: {error}"], "")
            return None
        report(name, *result[:2])
        return result

    # Read the routed design and the kit's corners
    design, die, pins = read_def(args.def_file)
    if design != DATABASE_TOP:
        report(args.def_file, [f"design {design}, expected {DATABASE_TOP}"], "")
    print(f"check_views: {args.def_file} die {die[0]} x {die[1]} um, {len(pins)} signal pins")
    try:
        kit = kit_corners(args.settings)
    except (OSError, ValueError) as error:
        report(args.settings, [str(error)], "")
        kit = None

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

    # Check the netlist
    netlist = None
    name = f"{TOP}.v"
    if name in present:
        try:
            netlist = Netlist(os.path.join(args.views, name))
        except (OSError, ValueError) as error:
            report(name, [f"cannot read: {error}"], "")
        else:
            run(name, check_netlist, netlist, pins)

    # Check the constraints of both modes
    clock_of = None
    held = None
    for mode, name in SDC_FILES.items():
        if name in present:
            result = run(name, check_sdc, os.path.join(args.views, name), mode, pins)
            if result and mode == "func":
                clock_of, held = result[2], result[3]

    # Check the abstract
    name = f"{TOP}.lef"
    if name in present:
        result = run(name, check_lef, os.path.join(args.views, name), die, pins, netlist)
        for line in result[2] if result else []:
            print(f"check_views: {name} supply {line}")

    # Check the timing models
    live = None
    if netlist is not None and held is not None:
        loaded = netlist.loaded_inputs()
        constant = netlist.constant_outputs()
        live = {port for port, direction in pins.items()
                if (port in loaded if direction == "input" else port not in constant) and port not in held}
    delays = {}
    for corner in CORNERS:
        name = f"{TOP}_{corner}.lib"
        if name in present:
            if kit is None:
                report(name, ["corner not checked: the kit's libraries could not be read"], "")
                continue
            result = run(name, check_liberty, os.path.join(args.views, name), corner, pins, kit, clock_of or {}, live)
            if result:
                delays[corner] = result[2]

    # Check that each model has its own corner's delays
    if len(delays) == len(CORNERS):
        common = set.intersection(*(set(found) for found in delays.values()))
        unordered = [pin for pin in common if not delays["fast"][pin] < delays["typ"][pin] < delays["slow"][pin]]
        faults = [f"{len(unordered)} outputs not ordered fast < typ < slow ({ports_text(unordered)})"] if unordered else []
        if not common:
            faults.append("no output with a clock-to-output delay in every model")
        report("timing models", faults, f"clock-to-output of {len(common)} outputs ordered fast < typ < slow")

    # Check the parasitics
    netlist_nets = netlist.nets() if netlist is not None else None
    for corner in CORNERS:
        name = f"{TOP}_{corner}.spef"
        if name in present:
            run(name, check_spef, os.path.join(args.views, name), pins, netlist_nets)

    # Check the GDS
    name = f"{TOP}.gds"
    if name in present:
        run(name, check_gds, os.path.join(args.views, name), die, args.gds)

    if problems:
        print(f"check_views: FAIL, {problems} problem{'s' if problems > 1 else ''} in {args.views}")
        return 1
    print(f"check_views: PASS, {len(view_names())} views in {args.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
