#!/usr/bin/env bash
# ==============================================================================
# cell_models.sh  Kit cell models for every threshold flavour
# ==============================================================================
#
# tests/cell_models.sh OUTPUT_DIR
# The kit models only the regular-threshold cells. The low and super-low
# flavours share their function, so each model file is read again under
# their suffix. The copies live in OUTPUT_DIR for one run and are never kept.
set -euo pipefail

output=$1
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

mkdir -p "$output"
: > "$output/cells.f"
for group in AO INVBUF OA SIMPLE SEQ; do
    source=$(ls "$models"/asap7sc7p5t_${group}_RVT_TT_*.v)
    echo "$source" >> "$output/cells.f"
    for flavour in L SL; do
        target=$output/$(basename "$source" .v)_$flavour.v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source" > "$target"
        echo "$target" >> "$output/cells.f"
    done
done
echo "$models/empty.v" >> "$output/cells.f"
for flavour in L SL; do
    target=$output/empty_$flavour.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$models/empty.v" > "$target"
    echo "$target" >> "$output/cells.f"
done
