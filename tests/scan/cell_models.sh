#!/usr/bin/env bash
# Standard cell models from Liberty
set -uo pipefail

netlist=$1
build=$2
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# Read every Vt flavour
# The platform's Verilog models cover RVT only, under other names.
commands=()
for vt in LVT SLVT RVT; do
    for family in AO INVBUF OA SEQ SIMPLE; do
        commands+=(-p "read_liberty -ignore_miss_func $(ls "$platform"/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib* | head -1)")
    done
done
if ! yosys -q "${commands[@]}" -p "write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1; then
    echo "cell_models: yosys could not read the Liberty files, see $build/cells.log"
    exit 1
fi

# Copy the clock gate model under each ICG name
# Yosys skips clock-gating cells, so the project's own model of ICGx1_ASAP7_75t_SL stands in for every drive.
: > "$build/icg.v"
for master in $(grep -o '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u); do
    sed "s/^module ICGx1_ASAP7_75t_SL\b/module $master/" tb/models/icg_cell.v >> "$build/icg.v"
done

# Give physical-only cells empty modules
for master in $(grep -o '^ *\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u); do
    echo "module $master; endmodule" >> "$build/icg.v"
done
echo "cell_models: $(grep -c '^module' "$build/cells.v") cells from Liberty and $(grep -c '^module' "$build/icg.v") clock gates and physical cells"
