#!/usr/bin/env bash
# Does sign-off's extraction count fill that the layout's database holds?
#
# Revision A's routed DEF is written again with the metal fill of its GDS as the database's own fill
# shapes (a DEF FILLS section). Sign-off's parasitics check then runs on the DEF with and without
# that fill, each from a copy of the main configuration that names it, and the SPEF files of each
# corner are compared without their *DATE line. The flow's extraction (sign-off's extractor) also
# extracts the filled DEF with the fill as grounded shapes, for scale.
#
#   scripts/fill_extraction_probe.sh [OUT]      (default build/fill_probe; needs make gds)

set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/fill_probe}
python=${PYTHON_EXE:-python3}
rm -rf "$out"
mkdir -p "$out"

# Fill boxes of the delivered GDS, and the DEF that holds them as fill
"$python" scripts/fill_rects.py build/flow/almada_tsdf.gds "$out/fill_boxes.txt"
EXTRACT_DEF=build/flow/11_ready.def EXTRACT_SPEF="$out/dbfill" EXTRACT_FILL="$out/fill_boxes.txt" \
    EXTRACT_FILL_KIND=fill EXTRACT_WRITE_DEF="$out/11_ready_filled.def" FLOW_THREADS=1 \
    openroad -no_init -exit flow/extract.tcl > "$out/dbfill.log" 2>&1
EXTRACT_DEF=build/flow/11_ready.def EXTRACT_SPEF="$out/ground" EXTRACT_FILL="$out/fill_boxes.txt" \
    FLOW_THREADS=1 openroad -no_init -exit flow/extract.tcl > "$out/ground.log" 2>&1
echo "probe: $(grep -c . "$out/fill_boxes.txt") fill boxes, $(grep '^FILLS' "$out/11_ready_filled.def")"

# Sign-off's parasitics of both DEF files, side by side
for variant in plain filled; do
    def=build/flow/11_ready.def
    [ "$variant" = filled ] && def="$out/11_ready_filled.def"
    sed -e "s|^def = .*|def = \"$def\"|" -e "0,/^design = /s||name = \"fill_probe_$variant\"\n&|" \
        signoff/almada_tsdf.toml > "$out/probe_$variant.toml"
    signoff run "$out/probe_$variant.toml" --only parasitics --out "$out/signoff_$variant" \
        > "$out/signoff_$variant.log" 2>&1 &
done
wait
grep -h '^\(PASS\|FAIL\|ERROR\)' "$out"/signoff_*.log
echo "probe: fill in sign-off's database: $(grep '^FILLS' "$out/signoff_filled/layout/final.def" || echo none)"

# Compare each corner's SPEF
status=0
for spef in "$out"/signoff_plain/parasitics/*.spef; do
    name=$(basename "$spef")
    if cmp -s <(grep -v '^\*DATE' "$spef") <(grep -v '^\*DATE' "$out/signoff_filled/parasitics/$name"); then
        echo "probe: $name equal with and without the fill, but for *DATE"
    else
        echo "probe: $name differs with the fill"
        status=2
    fi
done
python3 - "$out" <<'EOF'
import sys
out = sys.argv[1]
def totals(path):
    scale, total = 1.0, 0.0
    for line in open(path):
        if line.startswith("*C_UNIT"):
            scale = float(line.split()[1])
        elif line.startswith("*D_NET"):
            total += float(line.split()[2])
    return total * scale
plain = totals(f"{out}/signoff_plain/parasitics/slow_1p08V_125C.spef")
filled = totals(f"{out}/signoff_filled/parasitics/slow_1p08V_125C.spef")
ground = totals(f"{out}/ground_slow.spef")
print(f"probe: total net capacitance at the slow corner: sign-off without fill {plain:.2f} pF, "
      f"with the fill in its database {filled:.2f} pF, fill extracted as ground {ground:.2f} pF "
      f"({100 * (ground / plain - 1):+.1f}%)")
EOF
exit $status
