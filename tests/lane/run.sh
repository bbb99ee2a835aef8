#!/bin/bash
# Multiply-add lane tests
set -e
set -o pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
BUILD=${LANE_BUILD:-build/lane_sim}
CLOCK_GATE_SOURCES=${CLOCK_GATE_SOURCES:-rtl/ppu_clock_gate.v tb/models/icg_cell.v}
VECTORS=tests/cases/lane_vectors.hex
mkdir -p "$BUILD"

# Find the clock gate and its cell model
for file in $CLOCK_GATE_SOURCES; do
    if [ ! -f "$file" ]; then
        echo "run.sh: $file is missing"
        echo "LANE FAIL"
        exit 1
    fi
done
SOURCES="rtl/ppu_mac_lane.v $CLOCK_GATE_SOURCES"

# Check that the committed vectors match their generator
echo "run.sh: regenerating vectors"
python3 tests/lane/gen_lane_cases.py --out "$BUILD/lane_vectors.hex"
if ! cmp -s "$BUILD/lane_vectors.hex" "$VECTORS"; then
    echo "run.sh: $VECTORS differs from the generator's output"
    echo "LANE FAIL"
    exit 1
fi

# Lint the lane and parse it with every front end
echo "run.sh: verilator lint"
printf '`verilator_config\nlint_off -file "*tb/models/*"\n' > "$BUILD/lint.vlt"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module ppu_mac_lane "$BUILD/lint.vlt" $SOURCES
echo "run.sh: yosys read_verilog and read_slang"
yosys -q -p "read_verilog $SOURCES; hierarchy -check -top ppu_mac_lane; proc; check -assert" > "$BUILD/yosys_read_verilog.log"
yosys -q -p "read_slang $SOURCES --top ppu_mac_lane; proc; check -assert" > "$BUILD/yosys_read_slang.log"

# Simulate with Icarus
echo "run.sh: icarus"
iverilog -g2005 -o "$BUILD/lane_tb.vvp" tests/lane/lane_tb.v $SOURCES
vvp -n "$BUILD/lane_tb.vvp" +vectors=$VECTORS | tee "$BUILD/icarus.log"
if ! grep -qx "LANE PASS" "$BUILD/icarus.log"; then
    echo "run.sh: icarus run failed"
    exit 1
fi

# Simulate with Verilator
echo "run.sh: verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module lane_tb \
    -Mdir "$BUILD/verilator" -o lane_tb tests/lane/lane_tb.v $SOURCES > "$BUILD/verilator_build.log"
"$BUILD/verilator/lane_tb" +vectors=$VECTORS | tee "$BUILD/verilator.log"
if ! grep -qx "LANE PASS" "$BUILD/verilator.log"; then
    echo "run.sh: verilator run failed"
    exit 1
fi

# Sweep the reduction over every high part
echo "run.sh: reduction sweep"
gcc -O2 -fopenmp -o "$BUILD/check_reduction" tests/lane/check_reduction.c
OMP_NUM_THREADS=${LANE_THREADS:-4} "$BUILD/check_reduction" | tee "$BUILD/check_reduction.log"
if ! grep -qx "REDUCTION PASS" "$BUILD/check_reduction.log"; then
    echo "run.sh: reduction sweep failed"
    exit 1
fi

echo "run.sh: all lane tests passed"
