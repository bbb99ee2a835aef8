#!/usr/bin/env bash
# Workload activity of the final netlist
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/main/6_final.v}
build=${ACTIVITY_BUILD:-$(dirname "$netlist")/activity}
saif=$build/workload.saif
start=$(date +%s)

elapsed() {
    echo $(( $(date +%s) - start ))
}

if [ ! -f "$netlist" ]; then
    echo "workload_activity: FAIL no such netlist: $netlist"
    exit 1
fi
mkdir -p "$build"
rm -rf "$saif" "$build/obj" "$build"/*.log
echo "workload_activity: simulating $netlist in $build"

# Build cell models from Liberty
tests/scan/cell_models.sh "$netlist" "$build" | sed 's/^cell_models:/workload_activity:/' || {
    echo "workload_activity: FAIL no cell models"
    exit 1
}

# Dump the design under the bench
# The bench itself writes no file, so a bound module opens the SAIF, and only in the workload run.
cat > "$build/trace.sv" <<EOF
module workload_trace;
  string test_name = "workload";

  initial begin
    void'(\$value\$plusargs("test=%s", test_name));
    if (test_name == "workload") begin
      \$dumpfile("$saif");
      \$dumpvars(0, bosham_ppu_tb.dut);
    end
  end
endmodule

bind bosham_ppu_tb workload_trace u_workload_trace ();
EOF

# Build the bench around the netlist
# These are tb/run_bench.sh's options with SAIF tracing added. Cell instances and the nets that synthesis
# named _N_ begin with an underscore, so those are traced too. Verilator 5.046 stops with an internal error
# (V3Localize) when it traces a design under the bench's forked tasks, and -fno-gate avoids it. The build
# then takes about ten minutes and the run about seven.
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
        -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique -j 2 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$build/obj" --top-module bosham_ppu_tb -o bench \
        --trace-saif --trace-underscore -fno-gate \
        tb/models/fakeram_256x64.v "$build/cells.v" "$build/icg.v" "$netlist" "$build/trace.sv" tb/bosham_ppu_tb.sv \
        > "$build/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/build.log"
    echo "workload_activity: FAIL the bench did not build, see $build/build.log"
    exit 1
fi
echo "workload_activity: built in $(elapsed) s"

# Run the workload at the signed-off period
log=$build/run.log
"$build/obj/bench" +verilator+seed+1 +test=workload +period_ns=0.943 > "$log" 2>&1
code=$?
grep -h '^FIGURE' "$log" | sed 's/^/workload_activity: /'
verdict=$(grep -v -E '^- |^FIGURE |^$' "$log" | tail -n 1)
if [ "$code" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    grep -m 3 -E '^ERROR|%Error' "$log" | sed 's/^/    /'
    echo "workload_activity: FAIL the workload run did not pass, see $log"
    exit 1
fi
if [ ! -s "$saif" ]; then
    echo "workload_activity: FAIL the run wrote no activity file"
    exit 1
fi
echo "workload_activity: PASS, $saif ($(du -h "$saif" | cut -f1)) in $(elapsed) s"
