#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."

input=${1:-build/flow/main/6_final.odb}
build=${SCAN_BUILD:-build/dft/scan}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
start=$(date +%s)
mkdir -p "$build"
rm -f "$build"/chains.txt "$build"/chain_cells.txt "$build"/gates.txt "$build"/gate_taps.v "$build"/netlist.v \
    "$build"/sim "$build"/*.log

elapsed() {
    echo $(( $(date +%s) - start ))
}

if [ ! -f "$input" ]; then
    echo "scan_shift: FAIL no such database or netlist: $input"
    exit 1
fi
echo "scan_shift: checking $input in $build"

# Trace the chains and write the netlist
SCAN_INPUT=$(realpath "$input") SCAN_BUILD=$(realpath "$build") PLATFORM_DIR=$platform \
    openroad -no_init -no_splash -threads 4 -exit tests/scan/trace_chains.tcl > "$build/trace.log" 2>&1
trace=$?
grep '^trace:' "$build/trace.log"
if [ ! -s "$build/chains.txt" ]; then
    echo "scan_shift: FAIL the trace wrote no chain table, see $build/trace.log"
    exit 1
fi
if [ ! -s "$build/gates.txt" ] || [ ! -s "$build/gate_taps.v" ]; then
    echo "scan_shift: FAIL the trace listed no clock gate, see $build/trace.log"
    exit 1
fi
netlist=$build/netlist.v
case "$input" in
    *.odb) ;;
    *) netlist=$input ;;
esac
echo "scan_shift: traced in $(elapsed) s"

# Build cell models from Liberty
tests/scan/cell_models.sh "$netlist" "$build" | sed 's/^cell_models:/scan_shift:/' || {
    echo "scan_shift: FAIL no cell models"
    exit 1
}

# Compile and run the bench
if ! iverilog -g2012 -o "$build/sim" -s scan_shift_tb "$build/cells.v" "$build/icg.v" tb/models/fakeram_256x64.v \
        "$netlist" "$build/gate_taps.v" tests/scan/scan_shift_tb.v > "$build/compile.log" 2>&1; then
    grep -m 10 -i 'error' "$build/compile.log"
    echo "scan_shift: FAIL the netlist did not compile, see $build/compile.log"
    exit 1
fi
echo "scan_shift: compiled in $(elapsed) s"
vvp -n "$build/sim" +chains="$build/chains.txt" +gates="$build/gates.txt" ${SCAN_PLUSARGS:-} 2>&1 \
    | tee "$build/sim.log" | grep '^scan_shift:'
simulation=$?
grep -q '^scan_shift: PASS' "$build/sim.log" || simulation=1

# Report
echo "scan_shift: finished in $(elapsed) s"
if [ "$trace" -ne 0 ] || [ "$simulation" -ne 0 ]; then
    echo "scan_shift: FAIL (trace $([ "$trace" -eq 0 ] && echo clean || echo failed), simulation $([ "$simulation" -eq 0 ] && echo passed || echo failed))"
    exit 1
fi
echo "scan_shift: PASS, every chain delivers its pattern after exactly its length and every clock gate follows its clock"
