#!/usr/bin/env bash
# Scheduler unit testbench
set -euo pipefail
cd "$(dirname "$0")/../.."

work="${SCHEDULER_BUILD:-build/tests/scheduler}"
mkdir -p "$work"
seed="${1:-1}"

# Find the lane and clock gate by module name in rtl/
# EXTRA_LIBRARY, when set, is searched last, so that a model outside the repository only fills a gap.
library=(-y rtl -y tb/models)
if [ -n "${EXTRA_LIBRARY:-}" ]; then
    library+=(-y "$EXTRA_LIBRARY")
fi
models=()
if [ -f tb/models/icg_cell.v ]; then
    models+=(tb/models/icg_cell.v)
fi

# Compile
echo "scheduler: compiling"
iverilog -g2012 -Wall -Wno-timescale -o "$work/scheduler_tb.vvp" -s scheduler_tb \
    "${library[@]}" -Y .v \
    rtl/ppu_scheduler.v rtl/ppu_gate_eval.v rtl/ppu_challenges.v "${models[@]}" \
    tests/scheduler/scheduler_tb.v 2>&1 | tee "$work/compile.log"
if [ ! -s "$work/scheduler_tb.vvp" ]; then
    echo "scheduler: compile failed"
    exit 1
fi

# Run and judge by the last line
echo "scheduler: running with seed $seed"
vvp -n "$work/scheduler_tb.vvp" "+seed=$seed" | tee "$work/run.log"
verdict="$(grep -v '\$finish called' "$work/run.log" | tail -n 1)"
if [ "$verdict" != "SCHEDULER BENCH PASS" ] || grep -q "FAIL" "$work/run.log"; then
    echo "scheduler: FAIL"
    exit 1
fi
echo "scheduler: PASS"
