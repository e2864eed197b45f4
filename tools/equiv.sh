#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -u
usage="usage: tools/equiv.sh NETLIST WORK_DIR FILE_LIST THREADS [MUTATION.sed]"
netlist=${1:?$usage}
work_dir=${2:?$usage}
file_list=${3:?$usage}
threads=${4:?$usage}
mutation=${5:-}
top=almada_tsdf
library_dir=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=${FLOW_SRAM:-RM_IHPSG13_1P_512x64_c2_bm_bist}
libraries=("$library_dir/sg13g2_stdcell_slow_1p08V_125C.lib" "$library_dir/${sram}_slow_1p08V_125C.lib")
start=$SECONDS

# Check the inputs
for file in "$netlist" "$file_list" "${libraries[@]}" $mutation; do
    if [ ! -f "$file" ]; then
        echo "equiv: $file is missing"
        exit 1
    fi
done

# Work in the real folder, with every input one folder below
# The checker refuses paths through a symbolic link and inputs in its working folder.
rm -rf "$work_dir"
mkdir -p "$work_dir/in"
work_dir=$(cd "$work_dir" && pwd -P)
repository=$(pwd -P)

# Synthesize again with the inner stages, which guide the proof
echo "equiv: synthesizing with stages in $work_dir/in/synth"
mkdir -p "$work_dir/in/synth"
if ! gatesyn tools/synth.tcl "$file_list" constraints/almada_tsdf.sdc "$work_dir/in/synth" "$threads" "$work_dir/in/stages" \
        > "$work_dir/synth.log" 2>&1; then
    echo "equiv: synthesis failed, see $work_dir/synth.log"
    exit 1
fi
if cmp -s "$work_dir/in/synth/$top.v" "$netlist"; then
    echo "equiv: the stages come from a netlist equal to $netlist byte for byte"
else
    echo "equiv: $netlist differs from the new synthesis, whose stages serve as hints only"
fi
rm -f "$work_dir/in/synth/$top.v"

# Write the reference without the scan outputs
# The RTL ties scan_out low, and only the stitched netlist drives it.
echo "equiv: writing the reference"
mapfile -t sources < <(grep -v '^\s*\(#\|$\)' "$file_list")
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
if ! gatesyn ref --top "$top" "${library_options[@]}" -o "$work_dir/in/ref.v" --findings "$work_dir/ref.findings" \
        --remove-port scan_out "${sources[@]}" > "$work_dir/ref.log" 2>&1; then
    echo "equiv: the reference failed, see $work_dir/ref.log"
    exit 1
fi
echo "equiv: reference findings: $(cut -d' ' -f1 "$work_dir/ref.findings" | sort | uniq -c | tr -s ' \n' ' ')"

# Copy the netlist without the scan outputs
python3 scripts/remove_ports.py "$netlist" "$work_dir/in/net.v" --top "$top" --port scan_out || exit 1

# Apply a deliberate fault to the copy
if [ -n "$mutation" ]; then
    cp "$work_dir/in/net.v" "$work_dir/net_before_mutation.v"
    sed -i -f "$mutation" "$work_dir/in/net.v"
    changed=$(diff "$work_dir/net_before_mutation.v" "$work_dir/in/net.v" | grep -c '^>')
    echo "equiv: $mutation changed $changed netlist lines:"
    diff "$work_dir/net_before_mutation.v" "$work_dir/in/net.v" | grep '^[<>]' | sed 's/^/    /'
    rm "$work_dir/net_before_mutation.v"
    if [ "$changed" -eq 0 ]; then
        echo "equiv: the mutation changed nothing"
        exit 1
    fi
fi

# Write the job
# Both clocks are listed. With two clocks the pulse rule must be off, so glitches and crossings
# are left to the crossing check. The scan enable and the test mode are held in functional mode.
quoted_libraries=$(printf "'%s', " "${libraries[@]}")
cat > "$work_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_reg']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: 1200
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove
echo "equiv: proving $work_dir/in/net.v, a copy of $netlist, against the RTL"
cd "$work_dir"
eqcheck --config job.yaml > run.log 2>&1
status=$?
cd "$repository"
grep -E 'Verdict|differ|error' "$work_dir/run.log" | tail -n 20 | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'
echo "equiv: exit $status after $((SECONDS - start)) s"
exit $status
