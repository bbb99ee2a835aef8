#!/usr/bin/env bash
# Workload activity of the final netlist
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/main/6_final.v}
build=${ACTIVITY_BUILD:-$(dirname "$netlist")/activity}
saif=$build/workload.saif
reset_saif=$build/workload_reset.saif
start=$(date +%s)

elapsed() {
    echo $(( $(date +%s) - start ))
}

if [ ! -f "$netlist" ]; then
    echo "workload_activity: FAIL no such netlist: $netlist"
    exit 1
fi
mkdir -p "$build"
rm -rf "$saif" "$reset_saif" "$build/obj" "$build"/*.log
echo "workload_activity: simulating $netlist in $build"

# Build cell models from Liberty
tests/scan/cell_models.sh "$netlist" "$build" | sed 's/^cell_models:/workload_activity:/' || {
    echo "workload_activity: FAIL no cell models"
    exit 1
}

# Dump the design under the bench
# The bench itself writes no file, so a bound module opens the SAIF, and only in the workload run. With
# +reset_window it dumps from time 0 to the first rise of rst_n and stops the run there.
cat > "$build/trace.sv" <<EOF
module workload_trace;
  string test_name = "workload";

  initial begin
    void'(\$value\$plusargs("test=%s", test_name));
    if (test_name == "workload" && \$test\$plusargs("reset_window")) begin
      \$dumpfile("$reset_saif");
      \$dumpvars(0, bosham_ppu_tb.dut);
      @(posedge bosham_ppu_tb.dut.rst_n);
      \$display("workload_trace: first rise of rst_n at %0.3f ns", \$realtime);
      \$finish;
    end else if (test_name == "workload") begin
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
echo "workload_activity: wrote $saif ($(du -h "$saif" | cut -f1)) in $(elapsed) s"

# Run the reset window again
# The netlist's flops without a reset power up at any value, so the macro clocks are judged only after
# the first rise of rst_n. Verilator's SAIF writer counts a toggle on every net that is high when a late
# $dumpvars starts, so that window is not dumped by itself but taken as the whole run less this one, which
# is the same run up to the rise.
log=$build/reset_run.log
"$build/obj/bench" +verilator+seed+1 +test=workload +period_ns=0.943 +reset_window > "$log" 2>&1
code=$?
if [ "$code" -ne 0 ] || ! grep -q '^workload_trace: first rise of rst_n' "$log" || grep -q -E '^ERROR|%Error|Assertion failed' "$log"; then
    grep -m 3 -E '^ERROR|%Error' "$log" | sed 's/^/    /'
    echo "workload_activity: FAIL the run to the first rise of rst_n did not end there, see $log"
    exit 1
fi
if [ ! -s "$reset_saif" ]; then
    echo "workload_activity: FAIL the reset window run wrote no activity file"
    exit 1
fi
grep -h '^workload_trace:' "$log" | sed 's/^workload_trace:/workload_activity:/'
echo "workload_activity: PASS, $saif and $reset_saif ($(du -h "$reset_saif" | cut -f1)) in $(elapsed) s"
