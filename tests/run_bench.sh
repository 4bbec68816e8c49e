#!/usr/bin/env bash
# ==============================================================================
# run_bench.sh  Builds the top-level testbench and runs every run twice
# ==============================================================================
#
# Each run goes once through Verilator and once through the four-state
# simulator, whose command stands in tools/sim_four_state.sh.
set -uo pipefail

cd "$(dirname "$0")/.."

work=build/bench
jobs=4
four_state=${FOUR_STATE_SIM:-tools/sim_four_state.sh}

runs=(
    "+test=directed"
    "+test=random +seed=1"
    "+test=random_miss +seed=2"
    "+test=dispatch"
    "+test=miss_bank"
    "+test=ecc"
    "+test=reset_core"
    "+test=reset_axi"
    "+test=reset_both"
    "+test=passthrough"
    "+test=regs"
    "+test=load_arb"
    "+test=workload"
)
period=+period_ns=0.909

mkdir -p "$work/logs"
failed=0

# A run passes when the simulator exits 0 and the bench's own last line is
# BENCH PASS; the simulator's closing lines start with a dash
verdict() {
    local log=$1
    local status=$2
    local last
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    (( status == 0 )) && [[ $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"
}

name_of() {
    echo "$1" | sed 's/^+//; s/ +/,/g'
}

# ------------------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------------------

echo "building the testbench in Verilator"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps --x-initial unique --x-assign unique \
        -j "$jobs" --top-module cdu_tb -f tb/bench.f \
        -Mdir "$work/verilator" -o cdu_tb > "$work/logs/verilator_build.log" 2>&1; then
    echo "FAIL Verilator build, see $work/logs/verilator_build.log"
    exit 1
fi

total=0
printf '%-28s %-6s %8s\n' "run" "result" "seconds"
for run in "${runs[@]}"; do
    name=$(name_of "$run")
    log="$work/logs/verilator_$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$work/verilator/cdu_tb" $run +verilator+rand+reset+2 $period > "$log" 2>&1
    status=$?
    finish=$(date +%s.%N)
    seconds=$(echo "$finish - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    if verdict "$log" "$status"; then
        result=pass
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    printf '%-28s %-6s %8.2f\n' "$name" "$result" "$seconds"
    grep '^FIGURE' "$log"
done
printf '%-28s %-6s %8.2f\n' "Verilator total" "" "$total"

# ------------------------------------------------------------------------------
# Four-state simulator
# ------------------------------------------------------------------------------

if [[ ! -x $four_state ]]; then
    echo "FAIL four-state runs: $four_state is missing"
    exit 1
fi

four_state_run() {
    local name=$1
    local random_start=$2
    shift 2
    local log="$work/logs/four_state_$name.log"
    local status
    "$four_state" tb/bench.f cdu_tb "$work/four_state" "$random_start" "$@" $period > "$log" 2>&1
    status=$?
    if verdict "$log" "$status"; then
        echo "four-state $name pass"
    else
        echo "four-state $name FAIL"
        return 1
    fi
}

throttle() {
    while (( $(jobs -rp | wc -l) >= jobs )); do
        sleep 0.2
    done
}

pids=()
for run in "${runs[@]}"; do
    throttle
    # shellcheck disable=SC2086
    four_state_run "$(name_of "$run")" 0 $run &
    pids+=($!)
done

# reset_both again from random start states of the unit
for start in 1 2 3; do
    throttle
    four_state_run "test=reset_both,random_start_$start" "$start" +test=reset_both &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || failed=$((failed + 1))
done

if (( failed > 0 )); then
    echo "$failed runs failed"
    exit 1
fi
echo "every run passed"
