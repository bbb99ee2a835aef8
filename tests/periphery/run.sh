#!/bin/sh
# Periphery unit testbenches

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PERIPHERY_BUILD:-$root/build/periphery}
models="$root/tb/models/icg_cell.v $root/tb/models/icg_x4_cell.v $root/tb/models/fakeram_256x64.v"
failures=0

mkdir -p "$build" || exit 1

# Compile one bench
compile() {
    name=$1
    shift
    echo "compile $name"
    if ! iverilog -g2012 -Wall -Wno-timescale -o "$build/$name.vvp" "$@" > "$build/$name.compile.log" 2>&1; then
        cat "$build/$name.compile.log"
        echo "FAIL compile $name"
        failures=$((failures + 1))
        return 1
    fi
    return 0
}

# Run one bench and require PASS on its last report line
run() {
    name=$1
    shift
    log="$build/$name.$(echo "$*" | tr -c 'a-z0-9=\n' '_').log"
    echo "run $name $*"
    vvp -n "$build/$name.vvp" "$@" > "$log" 2>&1
    if grep -q "FAIL" "$log" || ! grep -q "PASS" "$log"; then
        grep -E "FAIL|PASS" "$log" | head -20
        echo "FAIL $name $*"
        failures=$((failures + 1))
    else
        grep -E "^(apb|rows|egress):" "$log" | sed 's/^/    /'
    fi
}

# Run one bench on a bad input and require it to fail
run_bad() {
    name=$1
    shift
    log="$build/$name.bad.log"
    echo "run $name $* (bad input, must fail)"
    vvp -n "$build/$name.vvp" "$@" > "$log" 2>&1
    if grep -q "FAIL" "$log"; then
        grep -m 1 "FAIL" "$log" | sed 's/^/    caught: /'
    else
        echo "FAIL $name passed a bad input"
        failures=$((failures + 1))
    fi
}

compile apb "$root/tests/periphery/apb_tb.v" "$root/rtl/ppu_apb_bridge.v" "$root/rtl/ppu_regs.v" \
    "$root/rtl/ppu_sync.v" "$root/rtl/ppu_reset_sync.v" "$root/rtl/ppu_clock_gate.v" $models && {
    for seed in 1 2 3 4; do
        run apb +seed=$seed
    done
}

compile rows "$root/tests/periphery/rows_tb.v" "$root/rtl/ppu_row_ingress.v" "$root/rtl/ppu_row_buffer.v" \
    "$root/rtl/ppu_sram_256x64.v" "$root/rtl/ppu_macro_clock_gate.v" "$root/rtl/ppu_reset_sync.v" "$root/rtl/ppu_clock_gate.v" $models && {
    for seed in 1 2 3; do
        run rows +seed=$seed
    done
    run_bad rows +seed=1 +corrupt=1
}

compile egress "$root/tests/periphery/egress_tb.v" "$root/rtl/ppu_res_egress.v" \
    "$root/rtl/ppu_reset_sync.v" "$root/rtl/ppu_clock_gate.v" $models && {
    for seed in 1 2 3 4 5; do
        run egress +seed=$seed
    done
    run_bad egress +seed=1 +drop=1
}

if [ "$failures" -ne 0 ]; then
    echo "periphery: $failures failures"
    exit 1
fi
echo "periphery: all benches pass"
exit 0
