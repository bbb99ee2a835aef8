#!/usr/bin/env bash
# Tree combiner and coefficient store test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TREE_BUILD:-$root/build/tree}
mkdir -p "$build"

# Collect the sources, failing on any that is missing
sources=(
    "$root/tb/models/fakeram_256x64.v"
    "$root/tb/models/icg_cell.v"
    "$root/tb/models/icg_x4_cell.v"
    "$root/rtl/ppu_sram_256x64.v"
    "$root/rtl/ppu_macro_clock_gate.v"
    "$root/rtl/ppu_clock_gate.v"
    "$root/rtl/ppu_mac_lane.v"
    "$root/rtl/ppu_challenges.v"
    "$root/rtl/ppu_coef_store.v"
    "$root/rtl/ppu_tree.v"
    "$root/tests/tree/tree_glue.sv"
    "$root/tests/tree/tree_tb.sv"
)
for source in "${sources[@]}"; do
    if [ ! -f "$source" ]; then
        echo "missing $source"
        echo "TREE FAIL"
        exit 1
    fi
done
echo "sources:"
printf '  %s\n' "${sources[@]}"

# Build one model for each lowest engine level
for first in 9 2; do
    echo "building FIRST_LEVEL=$first"
    verilator --binary --timing --assert -j 2 -O3 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tree_tb -GFIRST_LEVEL=$first \
        -Mdir "$build/obj_$first" -o tree_tb "${sources[@]}" \
        > "$build/build_$first.log" 2>&1
    if [ $? -ne 0 ]; then
        tail -20 "$build/build_$first.log"
        echo "TREE FAIL (build FIRST_LEVEL=$first)"
        exit 1
    fi
done

failures=0

# Run one case and expect its verdict
run() {
    local name=$1
    local expect=$2
    local first=$3
    shift 3
    local log="$build/$name.log"
    echo "running $name: FIRST_LEVEL=$first $*"
    local begin=$SECONDS
    "$build/obj_$first/tree_tb" "$@" > "$log" 2>&1
    local status=$?
    grep -E "^(instance|layout|FIGURE|rows:|lane 2|slots|fed 32768|TREE)|Assertion failed" "$log" | sed 's/^/  /'
    local verdict="TREE FAIL"
    if [ $status -eq 0 ] && [ "$(tail -n 5 "$log" | grep -c '^TREE PASS$')" -eq 1 ] && ! grep -q "Assertion failed\|%Error" "$log"; then
        verdict="TREE PASS"
    fi
    echo "  $name: $verdict after $((SECONDS - begin)) s, expected $expect"
    if [ "$verdict" != "$expect" ]; then
        failures=$((failures + 1))
    fi
}

run direct_n24 "TREE PASS" 9 +levels=24 +seed=1
run direct_n12 "TREE PASS" 9 +levels=12 +seed=2 +instances=2
run direct_n9 "TREE PASS" 9 +levels=9 +seed=3 +ready=30 +gap=50
run rows_n12 "TREE PASS" 2 +levels=12 +seed=4
run rows_n16 "TREE PASS" 2 +levels=16 +seed=5 +ready=100
run rows_n8 "TREE PASS" 2 +levels=8 +seed=6 +instances=3
run rows_n24 "TREE PASS" 2 +levels=24 +seed=10 +ready=100
run corrupt_direct_n12 "TREE FAIL" 9 +levels=12 +seed=7 +corrupt=1
run corrupt_rows_n10 "TREE FAIL" 2 +levels=10 +seed=8 +corrupt=1
run unreserved_write_n10 "TREE FAIL" 9 +levels=10 +seed=9 +unreserved=1

if [ $failures -ne 0 ]; then
    echo "TREE FAIL ($failures cases)"
    exit 1
fi
echo "TREE PASS"
