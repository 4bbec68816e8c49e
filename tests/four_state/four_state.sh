#!/usr/bin/env bash
# ==============================================================================
# four_state.sh  Reset of one level's netlist from an unknown start
# ==============================================================================
#
# tests/four_state/four_state.sh cluster WORK CLUSTER_NETLIST
# tests/four_state/four_state.sh top WORK CLUSTER_NETLIST TOP_NETLIST
# The report goes to WORK/report.txt.
set -euo pipefail

cd "$(dirname "$0")/../.."

level=$1
work=$2
cluster_netlist=$3
top_netlist=${4:-}
simulator=${NETLIST_SIM:-tools/netlist_sim.sh}

mkdir -p "$work"
report=$work/report.txt
start=$(date +%s)

tests/cell_models.sh "$work/cells"
{
    sed 's/^/-v /' "$work/cells/cells.f"
    for model in tb/models/fakeram7_*.v; do
        echo "-v $model"
    done
    echo "$cluster_netlist"
    if [[ $level == top ]]; then
        echo "$top_netlist"
    fi
    echo "tests/four_state/four_state_${level}_tb.sv"
} > "$work/files.f"

# Both resets at the minimum length, released together and in either order
if [[ $level == top ]]; then
    scenarios=("+core_cycles=8 +axi_cycles=8" "+core_cycles=8 +axi_cycles=11" "+core_cycles=11 +axi_cycles=8")
else
    scenarios=("+reset_cycles=8")
fi

failed=0
: > "$report"
echo "Four-state reset of $level from an unknown start, func mode" >> "$report"
for index in "${!scenarios[@]}"; do
    log=$work/sim_$index.log
    status=0
    # shellcheck disable=SC2086
    "$simulator" "$work/files.f" "four_state_${level}_tb" "$work/sim" ${scenarios[$index]} \
        > "$log" 2>&1 || status=$?
    {
        echo
        echo "run ${scenarios[$index]}"
        if (( index == 0 )); then
            grep -E '^ports checked' "$log" || true
        fi
        grep -E '^reset .* cycles' "$log" || true

        # One line a port: its value in the last reset cycle, and the cycles
        # after the release in which it was unknown
        awk '
            /^cycle .* in the last reset cycle/ { last[$3] = $5; seen[$3] = 1 }
            /^cycle .* after the release/ {
                cycle = $2 + 0
                if (!(($3) in first)) { first[$3] = cycle }
                final[$3] = cycle
                count[$3]++
                seen[$3] = 1
            }
            END {
                for (port in seen) {
                    line = sprintf("%-16s", port)
                    if (port in last) { line = line sprintf("  %s in the last reset cycle", last[port]) }
                    if (port in count) {
                        line = line sprintf("  unknown in %d cycles after the release, cycles %d to %d", count[port], first[port], final[port])
                    }
                    print line
                }
            }' "$log" | sort
    } >> "$report"
    if (( status != 0 )) || ! grep -q '^FOUR STATE PASS' "$log"; then
        echo "FAIL (simulator exit $status, log $log)" >> "$report"
        failed=$((failed + 1))
    else
        echo "pass" >> "$report"
    fi
done

echo >> "$report"
echo "runtime $(( $(date +%s) - start )) s" >> "$report"
# A failure listed in the pending list stands as a listed miss
if (( failed > 0 )); then
    key=four_state_$level
    if grep -q "^$key[[:space:]]" "${PENDING:-signoff/pending}"; then
        echo "FOUR STATE OPEN: $failed of ${#scenarios[@]} runs, listed as $key in the pending list" >> "$report"
        cat "$report"
        exit 0
    fi
    echo "FOUR STATE FAIL: $failed of ${#scenarios[@]} runs" >> "$report"
    cat "$report"
    exit 1
fi
echo "FOUR STATE PASS" >> "$report"
cat "$report"
