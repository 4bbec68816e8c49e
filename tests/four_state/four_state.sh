#!/usr/bin/env bash
# ==============================================================================
# four_state.sh  Reset of one level's netlist from an unknown start
# ==============================================================================
#
# tests/four_state/four_state.sh cluster WORK CLUSTER_NETLIST
# tests/four_state/four_state.sh top WORK CLUSTER_NETLIST TOP_NETLIST
# The report goes to WORK/report.txt.
#
# The top's testbench ends every failure line with the pending key that covers
# it and prints one count a check. A run of the top that crashes or gives no
# verdict is a failure no key covers. Every failure of the cluster's run falls
# under four_state_cluster.
set -euo pipefail

cd "$(dirname "$0")/../.."

level=$1
work=$2
cluster_netlist=$3
top_netlist=${4:-}
simulator=${NETLIST_SIM:-tools/netlist_sim.sh}
pending=${PENDING:-signoff/pending}
level_key=four_state_$level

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

# ------------------------------------------------------------------------------
# Log summary
# ------------------------------------------------------------------------------

# One line a port and key: its value in the last reset cycle, and the cycles
# in which it was unknown after the release
port_lines() {
    awk -v default_key="$level_key" '
        /^cycle [0-9]+: / {
            cycle = $2 + 0
            port  = $3
            value = $5
            key   = default_key
            tagged = ($NF ~ /^\(.*\)$/)
            if (tagged) { key = substr($NF, 2, length($NF) - 2) }
            check = ""
            for (i = 6; i <= NF - tagged; i++) { check = check (check == "" ? "" : " ") $i }
            group = port SUBSEP key
            seen[group] = 1
            shown[group] = tagged ? " (" key ")" : ""
            if (check == "in the last reset cycle") {
                last[group] = value
                next
            }
            entry = group SUBSEP check
            if (!(entry in count)) {
                first[entry] = cycle
                checks[group] = checks[group] SUBSEP check
            }
            final[entry] = cycle
            count[entry]++
        }
        END {
            for (group in seen) {
                split(group, part, SUBSEP)
                line = sprintf("%-16s", part[1])
                if (group in last) { line = line sprintf("  %s in the last reset cycle", last[group]) }
                listed = split(checks[group], names, SUBSEP)
                for (i = 2; i <= listed; i++) {
                    entry = group SUBSEP names[i]
                    line = line sprintf("  unknown in %d cycles %s, cycles %d to %d",
                                        count[entry], names[i], first[entry], final[entry])
                }
                print line shown[group]
            }
        }' "$1" | sort
}

# Keys of the checks that counted failures, from lines "failures N ... (KEY)"
failed_keys() {
    awk '/^failures [0-9]+ / && $2 + 0 > 0 && $NF ~ /^\(.*\)$/ {
             print substr($NF, 2, length($NF) - 2)
         }' "$1" | sort -u
}

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

failed=0
broken=0
declare -A key_runs=()
: > "$report"
echo "Four-state reset of $level from an unknown start, func mode" >> "$report"
for index in "${!scenarios[@]}"; do
    log=$work/sim_$index.log
    status=0
    # shellcheck disable=SC2086
    "$simulator" "$work/files.f" "four_state_${level}_tb" "$work/sim" ${scenarios[$index]} \
        > "$log" 2>&1 || status=$?

    keys=()
    verdict=pass
    if (( status == 0 )) && grep -q '^FOUR STATE PASS' "$log"; then
        verdict=pass
    elif [[ $level != top ]]; then
        verdict=fail
        keys=("$level_key")
    elif grep -q 'FOUR STATE FAIL' "$log" && ! grep -q '^FOUR STATE PASS' "$log"; then
        mapfile -t keys < <(failed_keys "$log")
        verdict=fail
        if (( ${#keys[@]} == 0 )); then
            verdict=broken
        fi
    else
        verdict=broken
    fi

    {
        echo
        echo "run ${scenarios[$index]}"
        if (( index == 0 )); then
            grep -E '^ports checked' "$log" || true
        fi
        grep -E '^reset .* cycles' "$log" || true
        port_lines "$log"
        grep -E '^failures [0-9]+ ' "$log" || true
        case $verdict in
            pass)   echo "pass" ;;
            fail)   echo "FAIL ${keys[*]} (simulator exit $status, log $log)" ;;
            broken) echo "FAIL no verdict of the testbench, a crash or a cut run (simulator exit $status, log $log)" ;;
        esac
    } >> "$report"

    if [[ $verdict != pass ]]; then
        failed=$((failed + 1))
    fi
    if [[ $verdict == broken ]]; then
        broken=$((broken + 1))
    fi
    for key in "${keys[@]}"; do
        key_runs[$key]=$(( ${key_runs[$key]:-0} + 1 ))
    done
done

echo >> "$report"
echo "runtime $(( $(date +%s) - start )) s" >> "$report"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# A failure whose key is a row of the pending list stands as a listed miss
listed=()
unlisted=()
for key in $(printf '%s\n' "${!key_runs[@]}" | sort); do
    echo "key $key: failed in ${key_runs[$key]} of ${#scenarios[@]} runs" >> "$report"
    if grep -qs "^$key[[:space:]]" "$pending"; then
        listed+=("$key")
    else
        unlisted+=("$key")
    fi
done

if (( broken > 0 )) || (( ${#unlisted[@]} > 0 )); then
    message="FOUR STATE FAIL: $failed of ${#scenarios[@]} runs"
    if (( broken > 0 )); then
        message="$message, $broken without a verdict"
    fi
    if (( ${#unlisted[@]} > 0 )); then
        message="$message, not in the pending list: ${unlisted[*]}"
    fi
    echo "$message" >> "$report"
    cat "$report"
    exit 1
fi
if (( failed > 0 )); then
    echo "FOUR STATE OPEN: $failed of ${#scenarios[@]} runs, listed as ${listed[*]} in the pending list" >> "$report"
    cat "$report"
    exit 0
fi
echo "FOUR STATE PASS" >> "$report"
cat "$report"
