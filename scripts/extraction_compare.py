# Extraction comparison table

import argparse
import re
import statistics
import sys

END_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def read_ends(path):
    """Return endpoint slacks of a report in end format, the worst of each endpoint."""
    slacks = {}
    with open(path) as report:
        for line in report:
            line = line.strip()
            match = END_LINE.match(line)
            if match:
                name = match.group(1)
                slack = float(match.group(5))
                slacks[name] = min(slack, slacks.get(name, slack))
            elif line and line[0].isalnum() and "(" in line and not line.startswith(("Endpoint", "max_delay", "min_delay")):
                sys.exit(f"extraction_compare: unparsed line in {path}: {line}")
    if not slacks:
        sys.exit(f"extraction_compare: no endpoint in {path}")
    return slacks


def read_path_nets(path):
    """Return the nets along the paths of a report with net fields."""
    nets = set()
    with open(path) as report:
        for line in report:
            match = re.match(r"^\s+(\S+) \(net\)$", line)
            if match:
                nets.add(match.group(1))
    return nets


def read_spef(path, wanted):
    """Return total capacitance (pF) and summed resistance (ohm) of the wanted nets."""
    names = {}
    nets = {}
    scale = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = name if name in wanted else None
                if net:
                    nets[net] = [float(fields[2]) * scale, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net" if net else None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == "res" and net:
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3])
    if scale is None:
        sys.exit(f"extraction_compare: no C_UNIT in {path}")
    return nets


def select(arguments):
    """Write the worst endpoints of sign-off's report."""
    slacks = read_ends(arguments.ends)
    worst = sorted(slacks, key=slacks.get)[:arguments.count]
    with open(arguments.output, "w") as output:
        output.write("\n".join(worst) + "\n")
    print(f"extraction_compare: {len(worst)} endpoints from {arguments.ends}, "
          f"slack {slacks[worst[0]]:.4f} to {slacks[worst[-1]]:.4f} ns")


def table(arguments):
    """Compare each model's slack with sign-off's on the same endpoints."""
    endpoints = open(arguments.endpoints).read().split()
    reference = read_ends(arguments.signoff)
    rows = []
    for label, path in zip(arguments.labels, arguments.models):
        slacks = read_ends(path)
        missing = [name for name in endpoints if name not in slacks or name not in reference]
        if missing:
            sys.exit(f"extraction_compare: {len(missing)} endpoints missing from {path}, such as {missing[0]}")
        errors = [slacks[name] - reference[name] for name in endpoints]
        worst = min(endpoints, key=lambda name: slacks[name])
        rows.append((label, min(slacks[name] for name in endpoints), statistics.mean(errors),
                     min(errors), max(errors), max(abs(error) for error in errors),
                     sum(abs(error) <= arguments.tolerance for error in errors)))
    with open(arguments.output, "w") as output:
        output.write(f"corner\tmodel\tendpoints\tworst_slack_ns\tmean_error_ns\tmin_error_ns\tmax_error_ns\tmax_abs_error_ns\twithin_{int(arguments.tolerance * 1000)}ps\n")
        output.write(f"{arguments.corner}\tsignoff\t{len(endpoints)}\t{min(reference[name] for name in endpoints):.4f}\t0\t0\t0\t0\t{len(endpoints)}\n")
        for label, worst, mean, low, high, largest, within in rows:
            output.write(f"{arguments.corner}\t{label}\t{len(endpoints)}\t{worst:.4f}\t{mean:+.4f}\t{low:+.4f}\t{high:+.4f}\t{largest:.4f}\t{within}\n")
    print(open(arguments.output).read(), end="")


def nets(arguments):
    """Compare the nets along the worst paths, net by net."""
    wanted = read_path_nets(arguments.paths)
    reference = read_spef(arguments.signoff_spef, wanted)
    with open(arguments.output, "w") as output:
        output.write("model\tnets\tcap_ratio_median\tcap_ratio_min\tcap_ratio_max\tres_ratio_median\tres_ratio_min\tres_ratio_max\n")
        for label, path in zip(arguments.labels, arguments.spefs):
            model = read_spef(path, wanted)
            common = [net for net in wanted if net in model and net in reference and reference[net][0] > 0]
            if len(common) < 0.9 * len(wanted):
                sys.exit(f"extraction_compare: only {len(common)} of {len(wanted)} nets found in {path}")
            caps = sorted(model[net][0] / reference[net][0] for net in common)
            resistances = sorted(model[net][1] / reference[net][1] for net in common if reference[net][1] > 0)
            output.write(f"{label}\t{len(common)}\t{statistics.median(caps):.3f}\t{caps[0]:.3f}\t{caps[-1]:.3f}\t"
                         f"{statistics.median(resistances):.3f}\t{resistances[0]:.3f}\t{resistances[-1]:.3f}\n")
    print(open(arguments.output).read(), end="")


parser = argparse.ArgumentParser(description="Compare the flow's extraction with sign-off's")
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("select")
command.add_argument("--ends", required=True)
command.add_argument("--count", type=int, default=100)
command.add_argument("--output", required=True)
command = commands.add_parser("table")
command.add_argument("--corner", required=True)
command.add_argument("--endpoints", required=True)
command.add_argument("--signoff", required=True)
command.add_argument("--models", nargs="+", required=True)
command.add_argument("--labels", nargs="+", required=True)
command.add_argument("--tolerance", type=float, default=0.03)
command.add_argument("--output", required=True)
command = commands.add_parser("nets")
command.add_argument("--paths", required=True)
command.add_argument("--signoff-spef", required=True)
command.add_argument("--spefs", nargs="+", required=True)
command.add_argument("--labels", nargs="+", required=True)
command.add_argument("--output", required=True)
arguments = parser.parse_args()
{"select": select, "table": table, "nets": nets}[arguments.command](arguments)
