#!/usr/bin/env bash
# ==============================================================================
# sim_four_state.sh  Runs a testbench in the four-state simulator
# ==============================================================================
#
# tools/sim_four_state.sh FILE_LIST TOP WORK_DIR RANDOM_START PLUSARGS...
# RANDOM_START 0 starts every flop unknown; N starts the unit from random
# values drawn from seed N.
set -euo pipefail

file_list=$1
top=$2
work=$3
random_start=$4
shift 4

mkdir -p "$work"
options=(--threads 1 --cache "$work/cache" --timescale 1ns/1ps)
if [[ $random_start != 0 ]]; then
    options+=(--two-state="random:$random_start" --two-state-module cdu)
fi
exec poppy sim -f "$file_list" --top "$top" "${options[@]}" "$@"
