#!/usr/bin/env bash
# Clock gate activity of the workload run
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
build=${GATE_ACTIVITY_BUILD:-build/gate_activity}
rtl_dir=${GATE_ACTIVITY_RTL:-rtl}
out=${GATE_ACTIVITY_OUT:-$build/gate_activity.txt}
start=$(date +%s)
mkdir -p "$build"
rm -f "$build"/flat.* "$build"/netlist.* "$build"/monitor.sv "$build"/map.json "$build"/*.log "$out"

# Read a netlist's activity
# The workload run of scripts/workload_activity.sh leaves the SAIF files and the cell models beside the
# netlist, and the gates, macros and ungated flops are read from those. The macro check also reads the
# activity up to the first rise of rst_n and judges the macro clocks after it.
if [ -n "$netlist" ]; then
    activity=${ACTIVITY_BUILD:-$(dirname "$netlist")/activity}
    for file in "$netlist" "$activity/workload.saif" "$activity/workload_reset.saif" "$activity/cells.v" \
            "$activity/icg.v"; do
        if [ ! -f "$file" ]; then
            echo "gate_activity: FAIL no such file: $file (run scripts/workload_activity.sh on the netlist first)"
            exit 1
        fi
    done
    echo "gate_activity: reading $netlist and the activity in $activity"
    if ! yosys -q -l "$build/netlist.log" -p "read_verilog -lib $activity/cells.v $activity/icg.v tb/models/fakeram_256x64.v; \
            read_verilog $netlist; hierarchy -top bosham_ppu; write_json $build/netlist.json" > /dev/null 2>&1; then
        grep -m 5 -i 'error' "$build/netlist.log"
        echo "gate_activity: FAIL yosys did not read the netlist, see $build/netlist.log"
        exit 1
    fi
    slack=()
    if [ -n "${GATE_ACTIVITY_SLACK:-}" ]; then
        slack=(--slack "$GATE_ACTIVITY_SLACK")
    fi
    python3 scripts/gate_activity.py netlist --json "$build/netlist.json" --saif "$activity/workload.saif" \
        --reset-saif "$activity/workload_reset.saif" "${slack[@]}" --out "$out" \
        --title "${GATE_ACTIVITY_TITLE:-$netlist, workload activity}"
    code=$?
    echo "gate_activity: $([ "$code" -eq 0 ] && echo PASS || echo FAIL) in $(( $(date +%s) - start )) s"
    exit "$code"
fi

# List the RTL in the order of design.json
mapfile -t design < <(python3 -c 'import json; [print(f.split("/")[-1]) for f in json.load(open("design.json"))["files"]]')
sources=()
for file in "${design[@]}"; do
    if [ ! -f "$rtl_dir/$file" ]; then
        echo "gate_activity: FAIL no such RTL file: $rtl_dir/$file"
        exit 1
    fi
    sources+=("$rtl_dir/$file")
done
echo "gate_activity: reading ${#sources[@]} RTL files from $rtl_dir"

# Flatten the RTL with its load conditions
# Yosys gives every register's load condition as the enable of its flop. Private nets are given public
# names, so that the simulation of the flat design can show them to the counters. Array words become
# flops of their own, read registers stay apart from the arrays, and the constant write enables of
# arrays that shift in every cycle are folded away. The RTL is read by Yosys's own frontend, as in the
# flow's synthesis, because slang keeps arrays whose words load on gates of their own as memories that
# Yosys cannot map to flops.
cat > "$build/flat.ys" <<EOF
read_verilog -lib tb/models/fakeram_256x64.v tb/models/icg_cell.v tb/models/icg_x4_cell.v tb/models/tie_cells.v
read_verilog -sv ${sources[*]}
hierarchy -top bosham_ppu
proc
flatten
opt_clean
memory -nordff
opt
opt_dff
opt_clean
rename -enumerate -pattern ga_net_% w:\$*
write_json $build/flat.json
write_verilog -noattr $build/flat.v
EOF
if ! yosys -q -l "$build/flat.log" -s "$build/flat.ys" > /dev/null 2>&1; then
    grep -m 5 -i 'error' "$build/flat.log"
    echo "gate_activity: FAIL yosys did not flatten the RTL, see $build/flat.log"
    exit 1
fi
echo "gate_activity: flattened the RTL in $(( $(date +%s) - start )) s"

# Generate the counters
python3 scripts/gate_activity.py monitor --json "$build/flat.json" --rtl "${sources[@]}" \
    --monitor "$build/monitor.sv" --map "$build/map.json" || exit 1

# Build the bench around the flat design
# These are tb/run_bench.sh's options, with the flat design in place of the RTL.
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
        -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -DFUNCTIONAL --x-initial unique --x-assign unique -j 2 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$build/obj" --top-module bosham_ppu_tb -o bench \
        tb/models/*.v "$build/flat.v" "$build/monitor.sv" tb/bosham_ppu_tb.sv > "$build/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/build.log"
    echo "gate_activity: FAIL the bench did not build, see $build/build.log"
    exit 1
fi
echo "gate_activity: built the bench in $(( $(date +%s) - start )) s"

# Run the workload at the signed-off period
# GATE_ACTIVITY_PLUSARGS adds run options, for example +verilator+rand+reset+1 to start the flops without a
# reset at ones.
read -r -a plusargs <<< "${GATE_ACTIVITY_PLUSARGS:-}"
log=$build/run.log
echo "gate_activity: running the workload${plusargs[*]:+ with ${plusargs[*]}}"
"$build/obj/bench" +verilator+seed+1 +test=workload +period_ns=0.943 "${plusargs[@]}" > "$log" 2>&1
code=$?
grep -h '^FIGURE' "$log" | sed 's/^/gate_activity: /'
verdict=$(grep -v -E '^- |^FIGURE |^GATE_ACTIVITY |^$' "$log" | tail -n 1)
if [ "$code" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    grep -m 3 -E '^ERROR|%Error' "$log" | sed 's/^/    /'
    echo "gate_activity: FAIL the workload run on the flat design did not pass, see $log"
    exit 1
fi
echo "gate_activity: workload run passed in $(( $(date +%s) - start )) s"

# Write the report
python3 scripts/gate_activity.py report --map "$build/map.json" --log "$log" --out "$out" \
    --title "${GATE_ACTIVITY_TITLE:-RTL in $rtl_dir, workload run${plusargs[*]:+ with ${plusargs[*]}}}"
code=$?
echo "gate_activity: $([ "$code" -eq 0 ] && echo PASS || echo FAIL) in $(( $(date +%s) - start )) s"
exit "$code"
