#!/usr/bin/env bash
# ==============================================================================
# netlist_sim.sh  Runs a netlist testbench in the four-state simulator
# ==============================================================================
#
# tools/netlist_sim.sh FILE_LIST TOP WORK_DIR PLUSARGS...
# Every flop and latch starts unknown. Cell delays and timing checks are off,
# so the netlist runs as zero-delay logic.
set -euo pipefail

file_list=$1
top=$2
work=$3
shift 3

mkdir -p "$work"
exec poppy sim -f "$file_list" --top "$top" \
    --threads "${SIM_THREADS:-1}" --cache "$work/cache" \
    --timescale 1ns/1ps -nospecify "$@"
