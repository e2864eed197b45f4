#!/usr/bin/env bash
# Antenna check of a GDS with the kit's antenna deck made strict
#
# The kit's antenna deck takes a net to be protected once any diffusion is joined to it, even where
# only a higher metal joins that diffusion, so a gate whose lower metals carry the charge can pass.
# This check writes a copy of the deck, at run time and into OUT only, in which a net counts as
# protected only through a diode of more than 0.16 um2 on the layer being judged. It runs that copy
# on GDS and fails on any marker, on a missing report, or on a report without the deck's rules.
#
#   scripts/antenna_strict.sh GDS TOPCELL OUT
#
# OUT receives strict.drc, antenna.log and antenna.lyrdb. The kit's deck is read from PDK_ROOT.

set -euo pipefail
gds=$(realpath "$1")
top=$2
out=$3
python=${PYTHON_EXE:-python3}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

# Make the deck strict
# Three edits: no net is taken as protected as a whole; each layer's ratio is 0 only where a diode
# of more than 0.16 um2 is joined to the gate so far; the deck's own helper files are found in the kit.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
edits=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
if [ "$edits" -ne 4 ]; then
    echo "antenna_strict: FAIL, $edits lines of the kit's deck changed, expected 4"
    exit 1
fi

# Run it
start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
        -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1; then
    echo "antenna_strict: FAIL, the deck stopped (see $out/antenna.log)"
    exit 1
fi
echo "antenna_strict: deck ran in $(( $(date +%s) - start )) s on $1"

# Count the markers
"$python" - "$out/antenna.lyrdb" "$top" <<'PY'
import os
import sys

import klayout.rdb as rdb

path, top = sys.argv[1], sys.argv[2]
if not os.path.exists(path):
    print(f"antenna_strict: FAIL, no report {path}")
    sys.exit(1)
report = rdb.ReportDatabase("antenna")
report.load(path)
categories = {category.name(): category.num_items() for category in report.each_category()}
expected = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [
    f"Ant.{rule}_{layer}" for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    for rule in "be"] + [f"Ant.{rule}_{via}" for via in ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
                         for rule in "df"]
missing = [name for name in expected if name not in categories]
if missing:
    print(f"antenna_strict: FAIL, the report lacks rules {', '.join(missing)}")
    sys.exit(1)
cells = [cell.name() for cell in report.each_cell()]
if top not in cells:
    print(f"antenna_strict: FAIL, the report names cells {cells}, not {top}")
    sys.exit(1)
for name, count in sorted(categories.items()):
    if count:
        print(f"antenna_strict: {name}: {count} markers")
total = sum(categories.values())
verdict = "PASS" if total == 0 else "FAIL"
print(f"antenna_strict: {verdict}, {total} markers over {len(categories)} rules in {top}")
sys.exit(0 if total == 0 else 1)
PY
