#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh  Shift simulation of every scan chain of one level
# ==============================================================================
#
# tests/scan_shift/scan_shift.sh cluster WORK CLUSTER_NETLIST CLUSTER_CHAINS
# tests/scan_shift/scan_shift.sh top WORK CLUSTER_NETLIST CLUSTER_CHAINS TOP_NETLIST TOP_CHAINS
# The chain files come from trace_chains.tcl on the databases of the
# netlists. The report goes to WORK/report.txt.
set -euo pipefail

cd "$(dirname "$0")/../.."

level=$1
work=$2
cluster_netlist=$3
cluster_chains=$4
top_netlist=${5:-}
top_chains=${6:-}
simulator=${NETLIST_SIM:-tools/netlist_sim.sh}

mkdir -p "$work"
report=$work/report.txt
start=$(date +%s)

# ------------------------------------------------------------------------------
# Expected chains from the databases
# ------------------------------------------------------------------------------

# Every chain must start at its own scan input. A cluster chain ends in one
# lockup latch; top chain k passes chain k mod 4 of cluster k div 4. Length
# counts the scan flops; each inverts, and so does every inverter on the way.
if [[ $level == cluster ]]; then
    expected=$(awk '
        /^chain/ {
            if ($4 != "scan_in[" $2 "]") { print "ERROR chain " $2 " starts at " $4; next }
            if ($8 != 1) { print "ERROR chain " $2 " has " $8 " lockup latches" }
            printf "%d %d %d %d - %d\n", $2, $6, ($6 + $10) % 2, $8, $6
        }' "$cluster_chains")
else
    expected=$(awk '
        NR == FNR && /^chain/ { flops[$2] = $6; inverters[$2] = $10; latches[$2] = $8; next }
        /^chain/ {
            split($12, cluster, ":")
            wanted = sprintf("u_cluster%d:%d", int($2 / 4), $2 % 4)
            if ($4 != "scan_in[" $2 "]") { print "ERROR chain " $2 " starts at " $4; next }
            if ($12 != wanted) { print "ERROR chain " $2 " passes " $12 ", not " wanted; next }
            inner = cluster[2]
            total = $6 + flops[inner]
            printf "%d %d %d %d %s %d\n", $2, total, (total + $10 + inverters[inner]) % 2,
                   $8 + latches[inner], $12 "=" flops[inner], $6
        }' "$cluster_chains" "$top_chains")
fi
if grep -q '^ERROR' <<< "$expected"; then
    grep '^ERROR' <<< "$expected" | tee "$report"
    echo "SCAN SHIFT FAIL: the chains of the database do not follow the plan" | tee -a "$report"
    exit 1
fi
chains=$(wc -l <<< "$expected")
wanted=16
if [[ $level == cluster ]]; then
    wanted=4
fi
if (( chains != wanted )); then
    echo "SCAN SHIFT FAIL: the database has $chains chains, not $wanted" | tee "$report"
    exit 1
fi

plusargs=()
while read -r chain length invert _; do
    plusargs+=("+length_$chain=$length" "+invert_$chain=$invert")
done <<< "$expected"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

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
    echo tests/scan_shift/scan_flush.sv
    echo "tests/scan_shift/scan_shift_${level}_tb.sv"
} > "$work/files.f"

status=0
"$simulator" "$work/files.f" "scan_shift_${level}_tb" "$work/sim" "${plusargs[@]}" \
    > "$work/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

{
    echo "Scan shift of $level, $chains chains, 10 ns shift clock"
    echo
    printf '%-5s %-11s %-22s %9s %9s %8s %10s %9s  %s\n' \
        chain head "cluster chain=flops" "own flops" latches "database" simulated "inverted" result
    while read -r chain length invert latches inner top_flops; do
        line=$(grep -E "^chain +$chain  " "$work/sim.log" || true)
        simulated=$(awk '{print $4}' <<< "$line")
        inverted=$(awk '{print $8}' <<< "$line")
        result=$(awk '{print $NF}' <<< "$line")
        if [[ $level == cluster ]]; then
            inner=-
        fi
        printf '%-5s %-11s %-22s %9s %9s %8s %10s %9s  %s\n' \
            "$chain" "scan_in[$chain]" "$inner" "$top_flops" "$latches" "$length" \
            "${simulated:--}" "${inverted:--}/$invert" "${result:-missing}"
    done <<< "$expected"
    echo
    grep '^total' "$cluster_chains" | sed 's/^/cluster database: /'
    if [[ $level == top ]]; then
        grep '^total' "$top_chains" | sed 's/^/top database:     /'
    fi
    echo "flops on the chains: $(awk '{sum += $2} END {print sum}' <<< "$expected")"
    grep -E 'fill and .* pattern cycles' "$work/sim.log" || true
    echo "runtime ${seconds} s"
} > "$report"

if (( status != 0 )) || ! grep -q '^SCAN SHIFT PASS' "$work/sim.log"; then
    grep -E 'FAIL|ERROR|rror' "$work/sim.log" | head -n 20 >> "$report" || true
    echo "SCAN SHIFT FAIL (simulator exit $status, log $work/sim.log)" >> "$report"
    cat "$report"
    exit 1
fi
echo "SCAN SHIFT PASS" >> "$report"
cat "$report"
