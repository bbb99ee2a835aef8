#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
cd "$(dirname "$0")/.."

build=${FOUR_STATE_BUILD:-build/dft/four_state}
rtl_dir=${FOUR_STATE_RTL:-rtl}
netlists=("$@")
start=$(date +%s)
failed=0
mkdir -p "$build"

# Run the bench on one design in both release orders
run() {
    local name=$1
    shift
    rm -f "$build/$name.sim"
    if ! iverilog -g2012 -o "$build/$name.sim" -s four_state_tb "$@" tests/four_state/four_state_tb.v \
            > "$build/$name.compile.log" 2>&1; then
        grep -m 10 -i 'error' "$build/$name.compile.log"
        echo "four_state: FAIL $name did not compile, see $build/$name.compile.log"
        failed=$((failed + 1))
        return
    fi
    for order in apb_first core_first; do
        local log=$build/$name.$order.log
        echo "four_state: $name, $order"
        vvp -n "$build/$name.sim" +$order > "$log" 2>&1
        grep '^four_state:' "$log" | sed 's/^/  /'
        if ! grep -q '^four_state: PASS' "$log"; then
            failed=$((failed + 1))
        fi
    done
    echo "four_state: $name done at $(( $(date +%s) - start )) s"
}

# Simulate the RTL
run rtl "$rtl_dir"/*.v tb/models/*.v

# Simulate each netlist with cell models from Liberty
for netlist in "${netlists[@]}"; do
    name=$(basename "$netlist" .v)
    if [ ! -f "$netlist" ]; then
        echo "four_state: FAIL no such netlist: $netlist"
        failed=$((failed + 1))
        continue
    fi
    mkdir -p "$build/$name"
    if ! tests/scan/cell_models.sh "$netlist" "$build/$name" | sed 's/^cell_models:/four_state:/'; then
        echo "four_state: FAIL no cell models for $netlist"
        failed=$((failed + 1))
        continue
    fi
    run "$name" "$build/$name/cells.v" "$build/$name/icg.v" tb/models/fakeram_256x64.v "$netlist"
done

# Report
if [ "$failed" -ne 0 ]; then
    echo "four_state: FAIL in $failed runs"
    exit 1
fi
echo "four_state: PASS, no output unknown after reset"
