#!/usr/bin/env bash
# ==============================================================================
# prove_survivor_0.sh  Open-tool proof of the lane reset mutant
# ==============================================================================
#
# tests/mutants/prove_survivor_0.sh WORK_DIR [TASK..]
#
# Tasks are those of lane_miter.sby (induction, relation_bmc, bmc, pdr). A task
# name with the suffix _short runs on lanes whose reset may last a single
# cycle, and must not pass.
set -uo pipefail

cd "$(dirname "$0")/../.."
root=$PWD

work=${1:-build/survivor_0}
shift || true
tasks=("$@")
if (( ${#tasks[@]} == 0 )); then
    tasks=(induction)
fi
wall=${PROOF_WALL:-2700}
mkdir -p "$work"
work=$(realpath "$work")

# ------------------------------------------------------------------------------
# Pair of lanes
# ------------------------------------------------------------------------------

# The Yosys script reads the frozen tree as frozen/, the patched copy as
# mutated/ and the wrappers from the task's folder
build_pair() {
    local dir=$1
    local reset_cycles=$2

    rm -rf "$dir"
    mkdir -p "$dir/mutated"
    ln -s "$root" "$dir/frozen"
    cp -r rtl "$dir/mutated/"
    if ! patch -s -d "$dir/mutated" -p1 < tests/mutants/survivor_0.patch; then
        echo "survivor 0 FAIL the patch does not apply"
        return 1
    fi
    sed -i "s/parameter bit MUTANT = 1'b0/parameter bit MUTANT = 1'b1/" "$dir/mutated/rtl/cluster/cdu_lane.sv"
    cp tests/mutants/lane_reset.sv tests/mutants/lane_miter.sv tests/mutants/lane_miter.sby "$dir/"
    sed "s/parameter int CYCLES = 8/parameter int CYCLES = $reset_cycles/" \
        tests/mutants/reset_length.sv > "$dir/reset_length.sv"
    grep -q "CYCLES = $reset_cycles" "$dir/reset_length.sv" || {
        echo "survivor 0 FAIL reset length not set to $reset_cycles"
        return 1
    }

    (cd "$dir" && yosys -q -l lane_pair.log "$root/tests/mutants/lane_pair.ys" > /dev/null) || {
        echo "survivor 0 FAIL building the pair, see $dir/lane_pair.log"
        return 1
    }
}

# ------------------------------------------------------------------------------
# Tasks
# ------------------------------------------------------------------------------

failed=0
for task in "${tasks[@]}"; do
    reset_cycles=8
    sby_task=$task
    if [[ $task == *_short ]]; then
        reset_cycles=1
        sby_task=${task%_short}
    fi
    dir=$work/$task
    build_pair "$dir" "$reset_cycles" || { failed=$((failed + 1)); continue; }

    start=$(date +%s)
    (cd "$dir" && timeout "$wall" sby -f lane_miter.sby "$sby_task" > sby.log 2>&1)
    status=$?
    seconds=$(( $(date +%s) - start ))
    result=$(grep -o 'DONE ([A-Z]*' "$dir/sby.log" | tail -1 | cut -d'(' -f2)
    echo "survivor 0 $task: ${result:-no answer} after $seconds s (sby exit $status), see $dir/sby.log"

    # A short reset must give a counterexample, and the rest must pass
    if [[ $task == *_short ]]; then
        [[ $result == FAIL ]] || failed=$((failed + 1))
    else
        [[ $result == PASS && $status == 0 ]] || failed=$((failed + 1))
    fi
done

if (( failed > 0 )); then
    echo "survivor 0: $failed tasks did not give the expected answer"
    exit 1
fi
echo "survivor 0: every task gave the expected answer"
