#!/usr/bin/env bash
# Scheduler unit testbench
set -euo pipefail
cd "$(dirname "$0")/../.."

work="${SCHEDULER_BUILD:-build/tests/scheduler}"
mkdir -p "$work"

# Seeds from the command line, three by default
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
    seeds=(1 2 3)
fi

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
rm -f "$work/scheduler_tb.vvp"
iverilog -g2012 -Wall -Wno-timescale -o "$work/scheduler_tb.vvp" -s scheduler_tb \
    "${library[@]}" -Y .v \
    rtl/ppu_scheduler.v rtl/ppu_gate_eval.v rtl/ppu_challenges.v "${models[@]}" \
    tests/scheduler/scheduler_tb.v 2>&1 | tee "$work/compile.log"
if [ ! -s "$work/scheduler_tb.vvp" ]; then
    echo "scheduler: compile failed"
    exit 1
fi

# Run each seed and judge it by its last line
failed=0
for seed in "${seeds[@]}"; do
    echo "scheduler: running with seed $seed"
    log="$work/run_$seed.log"
    vvp -n "$work/scheduler_tb.vvp" "+seed=$seed" | tee "$log"
    verdict="$(grep -v '\$finish called' "$log" | tail -n 1)"
    if [ "$verdict" != "SCHEDULER BENCH PASS" ] || grep -q "FAIL" "$log"; then
        echo "scheduler: seed $seed FAIL"
        failed=$((failed + 1))
    else
        echo "scheduler: seed $seed PASS"
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "scheduler: FAIL ($failed of ${#seeds[@]} seeds)"
    exit 1
fi
echo "scheduler: PASS (${#seeds[@]} seeds)"
