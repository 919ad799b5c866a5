#!/bin/sh
# ============================================================================
# eqcheck.sh: prove a level's netlist equal to its RTL
# ============================================================================

set -e
level=$1
netlist=$2
work=$3
shift 3

mkdir -p "$work/in"
work=$(realpath "$work")
netlist=$(realpath "$netlist")
libs=$(tclsh flow/common/kit.tcl -print-libs)

# Reference without the scan outputs
lib_args=""
for lib in $libs; do
    lib_args="$lib_args --lib $lib"
done
box_args=""
if [ "$level" = precoder ]; then
    box_args="--blackbox antenna_partition"
fi
gatesyn ref --top "$level" $lib_args $box_args --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1

# The scan outputs become inner wires, so their drivers stay unread.
perl -0pe 's/\n\s*scan_out,// or s/,\s*scan_out\s*\)/)/ or die "no scan_out port\n";
           s/\n(\s*)output (\[\d+:0\]) scan_out;/\n$1wire $2 scan_out;/ or die "no scan_out declaration\n"' \
    "$netlist" > "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$(dirname "$netlist")/stages" "$work/in/stages"

# Declare the boxes in every stage. The stages instantiate them undeclared, and
# eqcheck then reads no stage and left the top's placed and routed netlists
# unproved (exit 2) after about 650 s.
if [ -n "$box_args" ]; then
    for stage in "$work"/in/stages/*.v; do
        cat "$work/in/ref.v.boxes" >> "$stage"
    done
fi

# Job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "mode: replace"
    echo "reset: {core_rst_n: 0, ring_rst_n: 0}"
    echo "reset_cycles: 4"
    if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
        echo "golden_x: dont_care"
    else
        echo "golden_x: free"
    fi
    echo "coarse_cells: true"
    echo "clock: [core_clk, ring_clk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 900"
    echo "threads: ${THREADS:-8}"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

# Exit with eqcheck's own code, so that a difference (1) can be told from no
# answer (2) or a refused input (3 to 5).
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
if [ $status -ne 0 ]; then
    tail -30 eqcheck.log
    exit $status
fi
tail -5 eqcheck.log
