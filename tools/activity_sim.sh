#!/usr/bin/env bash
# ==============================================================================
# activity_sim.sh  Workload activity dump of the routed netlists
# ==============================================================================
#
# tools/activity_sim.sh WORK VCD CLUSTER_NETLIST TOP_NETLIST [CASE]
# Runs the top-level testbench on both levels' netlists in the simulator,
# zero-delay, and dumps the unit over steady traffic of the case (workload
# by default). Every flop starts unknown, so the divider's phase stays
# unknown into the first core reset, which the bench reports as unknown
# outputs; those reports before the dump are counted, and any error from
# the dump's start on fails the run.
# ACTIVITY_CYCLES sets the window, SIM_THREADS the simulator's threads.
set -euo pipefail

cd "$(dirname "$0")/.."

work=$1
vcd=$2
cluster_netlist=$3
top_netlist=$4
case_name=${5:-workload}
cycles=${ACTIVITY_CYCLES:-2000}
threads=${SIM_THREADS:-4}

for netlist in "$cluster_netlist" "$top_netlist"; do
    if [[ ! -s $netlist ]]; then
        echo "FAIL activity: no netlist $netlist"
        exit 1
    fi
done

mkdir -p "$work" "$(dirname "$vcd")"
rm -f "$vcd"
log=$work/sim.log

# ------------------------------------------------------------------------------
# Files: kit and memory models, both netlists, the bench without its models
# ------------------------------------------------------------------------------

# The miss probe reads names inside the cluster's RTL, which the netlist
# does not keep
tests/cell_models.sh "$work/cells"
{
    sed 's/^/-v /' "$work/cells/cells.f"
    for model in tb/models/fakeram7_*.v; do
        echo "-v $model"
    done
    echo "$cluster_netlist"
    echo "$top_netlist"
    grep -E '^tb/[^/]+\.sv$' tb/bench.f | grep -v cdu_tb_miss_probe.sv
    echo "tb/cdu_tb_activity.sv"
} > "$work/files.f"

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

start=$(date +%s)
status=0
poppy sim -f "$work/files.f" --top cdu_tb \
    --threads "$threads" --cache "$work/cache" \
    --timescale 1ns/1ps -nospecify --status "$work/status.txt" \
    "+test=$case_name" +period_ns=0.909 \
    "+activity_vcd=$vcd" "+activity_cycles=$cycles" \
    > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# The run ends at the window's close, before the bench's verdict
before=$(sed '/^activity: dump of/,$d' "$log" | grep -ciE 'error|BENCH FAIL' || true)
during=$(sed -n '/^activity: dump of/,$p' "$log" | grep -ciE 'error|BENCH FAIL' || true)
unknown=$(sed '/^activity: dump of/,$d' "$log" | grep -c 'unknown control output' || true)
if (( status != 0 || during > 0 || before > unknown )) || ! grep -q '^activity: dump closed' "$log"; then
    echo "FAIL activity: simulator exit $status after $seconds s, $before errors before the dump and $during in it, see $log"
    grep -iE 'error|BENCH FAIL' "$log" | grep -v 'unknown control output' | head -n 5 || true
    rm -f "$vcd"
    exit 1
fi
echo "activity: $unknown reports of unknown outputs before the dump, from the unknown start"
if [[ ! -s $vcd ]]; then
    echo "FAIL activity: no dump in $vcd"
    exit 1
fi
grep '^activity:' "$log"
echo "activity: $case_name on the netlists, $seconds s, $(du -h "$vcd" | cut -f1) in $vcd"
