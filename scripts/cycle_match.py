#!/usr/bin/env python3
# Cycle match against a reference RTL release

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
]
SRAM_CORE_MODEL = KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"


def models(*designs):
    # Take the SRAM model of every macro that either design names
    masters = sorted({name for design in designs for name in design["macros"]})
    paths = [*CELL_MODELS, *(KIT / "sg13g2_sram" / "verilog" / f"{name}.v" for name in masters), SRAM_CORE_MODEL]
    for path in paths:
        if not path.is_file():
            sys.exit(f"cycle-match: the simulation model {path} is missing")
    return paths


def run(argv, log, cwd=ROOT):
    with open(log, "w") as handle:
        done = subprocess.run([str(part) for part in argv], cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return done.returncode


def apply_patch(patch, tree, log):
    if run(["patch", "-p1", "--batch", "--forward", "-i", (ROOT / patch).resolve()], log, cwd=tree):
        sys.exit(f"cycle-match: {patch} does not apply in {tree}, see {log}")


def flatten(tree, files, folder):
    for path in files:
        shutil.copy(tree / path, folder / Path(path).name)


def rename_modules(folder, suffix):
    files = sorted(folder.glob("*.v"))
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    for path in files:
        path.write_text(pattern.sub(lambda match: match.group(1) + suffix, path.read_text()))
    return files


def top_ports(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    header = re.search(r"\bmodule\s+almada_tsdf\w*\s*#\s*\(.*?\)\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"cycle-match: no ANSI port list in {path}")
    ports = []
    for declaration in header.group(1).split(","):
        match = re.match(r"\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):0\]\s*)?(\w+)\s*$", declaration)
        if match is None:
            sys.exit(f"cycle-match: cannot read the port declaration '{declaration.strip()}'")
        width = int(match.group(2)) + 1 if match.group(2) else 1
        ports.append((match.group(3), match.group(1), width))
    return ports


def wrapper(ports, folder):
    lines = ["// Lockstep wrapper, written by scripts/cycle_match.py", "module almada_tsdf ("]
    lines.append(",\n".join(f"  {name}" for name, _, _ in ports))
    lines.append(");")
    for name, direction, width in ports:
        kind = "input" if direction == "input" else "output"
        span = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {kind} {span}{name};")
    for name, direction, width in ports:
        if direction == "output":
            span = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"  wire {span}first_{name};")
    for label, suffix in (("current", "_current"), ("first", "_first")):
        connections = []
        for name, direction, _ in ports:
            target = f"first_{name}" if (label == "first" and direction == "output") else name
            connections.append(f"    .{name}({target})")
        lines.append(f"  almada_tsdf{suffix} u_{label} (\n" + ",\n".join(connections) + "\n  );")
    lines.append("  integer compared = 0;")
    lines.append("  integer mismatches = 0;")
    lines.append("  always @(posedge clk_core) begin")
    lines.append("    compared = compared + 1;")
    for name, direction, _ in ports:
        if direction == "output":
            lines.append(f"    if ({name} !== first_{name}) begin")
            lines.append("      mismatches = mismatches + 1;")
            lines.append(f"      $error(\"CYCLE MISMATCH {name} at %0t: current %h, reference %h\", $time, {name}, first_{name});")
            lines.append("    end")
    lines.append("  end")
    lines.append("  final $display(\"CYCLE MATCH compared %0d cycles, %0d mismatches\", compared, mismatches);")
    lines.append("endmodule")
    path = folder / "lockstep.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", required=True, help="commit of the reference RTL release")
    parser.add_argument("--design", default="design.json", help="design description of the current RTL")
    parser.add_argument("--out", default="build/cycle_match")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--patch", help="patch applied to the current RTL's copy only, with paths as in the repository")
    parser.add_argument("--revision-b", metavar="PATCH",
                        help="revision B patch, applied to both copies, with the bench told to expect revision B")
    parser.add_argument("--revision-b-first", metavar="PATCH",
                        help="revision B patch of the reference copy, where it differs from the current copy's")
    args = parser.parse_args()
    if args.revision_b_first and not args.revision_b:
        parser.error("--revision-b-first needs --revision-b")

    out = (ROOT / args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    first = out / "first"
    current = out / "current"
    first.mkdir(parents=True)
    current.mkdir(parents=True)
    design = json.loads((ROOT / args.design).read_text())

    # extract the reference release
    # Its own design description names its files and macros, which may differ from the current ones.
    print(f"cycle-match: extracting the RTL of {args.first}", flush=True)
    first_design = json.loads(subprocess.run(["git", "show", f"{args.first}:design.json"], cwd=ROOT,
                                             capture_output=True, check=True).stdout)
    first_tree = out / "first_tree"
    first_tree.mkdir()
    archive = subprocess.run(["git", "archive", args.first, *first_design["files"]], cwd=ROOT,
                             capture_output=True, check=True).stdout
    subprocess.run(["tar", "-x", "-C", first_tree], input=archive, check=True)

    # copy the current RTL
    # Both copies are laid out as the repository, so that patches with repository paths apply, and
    # are then flattened.
    print(f"cycle-match: copying the RTL of {args.design}", flush=True)
    tree = out / "current_tree"
    for path in design["files"]:
        (tree / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / path, tree / path)

    # patch both copies to revision B
    # The bench's revision B settings come from the same description that revision B's sign-off reads.
    # A design whose RTL already holds part of the change has a patch of its own, and the reference
    # copy then takes its release's patch.
    bench = design["bench"]
    if args.revision_b:
        first_patch = args.revision_b_first or args.revision_b
        if first_patch == args.revision_b:
            print(f"cycle-match: applying {args.revision_b} to both copies", flush=True)
        else:
            print(f"cycle-match: applying {first_patch} to the reference copy and {args.revision_b} to the current copy",
                  flush=True)
        apply_patch(first_patch, first_tree, out / "revision_b_first.log")
        apply_patch(args.revision_b, tree, out / "revision_b_current.log")
        if run(["python3", "eco/design_b.py", tree, out / "design_b.json", "--design", args.design],
               out / "design_b.log"):
            sys.exit(f"cycle-match: the revision B description was not written, see {out / 'design_b.log'}")
        bench = json.loads((out / "design_b.json").read_text())["bench"]
        if not bench.get("defines"):
            sys.exit("cycle-match: the revision B description gives the bench no defines")
        print(f"cycle-match: the bench is built with {', '.join(bench['defines'])}", flush=True)

    # patch the current copy
    if args.patch:
        print(f"cycle-match: applying {args.patch} to the current copy", flush=True)
        apply_patch(args.patch, tree, out / "patch.log")

    flatten(first_tree, first_design["files"], first)
    flatten(tree, design["files"], current)

    # rename both copies apart
    first_files = rename_modules(first, "_first")
    current_files = rename_modules(current, "_current")
    ports = top_ports(current / "almada_tsdf.v")
    lockstep = wrapper(ports, out)

    # build the bench around both
    obj = out / "obj"
    argv = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
            "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", str(args.jobs),
            *(f"-D{name}" for name in bench.get("defines", [])),
            "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"], "--Mdir", obj,
            "-o", "bench", *models(design, first_design), *current_files, *first_files, lockstep,
            *(ROOT / path for path in bench["files"])]
    print("cycle-match: building the lockstep bench", flush=True)
    if run(argv, out / "build.log"):
        sys.exit(f"cycle-match: the lockstep bench does not build, see {out / 'build.log'}")

    # run every bench run
    period = design["clocks"][0]["period_ns"]
    failed = 0
    mismatched = 0
    total = 0
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = out / f"{name}.log"
        code = run([obj / "bench", *plusargs.split(), f"+period_ns={period}"], log)
        text = log.read_text(errors="replace")
        lines = [line.strip() for line in text.splitlines()
                 if line.strip() and not line.startswith("- ") and not line.startswith("CYCLE MATCH")]
        summary = re.search(r"CYCLE MATCH compared (\d+) cycles, (\d+) mismatches", text)
        passed = (code == 0 and summary is not None and summary.group(2) == "0"
                  and "CYCLE MISMATCH" not in text and lines[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in text)
        cycles = int(summary.group(1)) if summary else 0
        total += cycles
        failed += 0 if passed else 1
        if "CYCLE MISMATCH" in text:
            mismatched += 1
            first_mismatch = next(line for line in text.splitlines() if "CYCLE MISMATCH" in line)
            outcome = "cycle mismatch, " + first_mismatch[first_mismatch.index("CYCLE MISMATCH"):].rstrip('"')
        elif passed:
            outcome = "match"
        else:
            outcome = f"bench failure without a cycle mismatch, see {log}"
        length = f"{cycles} cycles" if summary else "stopped early"
        print(f"cycle-match: {name}: {length}, {outcome}", flush=True)

    print(f"cycle-match: {total} cycles compared over {len(bench['plusargs'])} runs, {mismatched} runs with a cycle mismatch")
    print(f"{len(bench['plusargs']) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
