#!/usr/bin/env bash
# ==============================================================================
# reset_hold.sh  Asynchronous reset hold reaches output ports only
# ==============================================================================
#
# tests/reset_hold/reset_hold.sh SOURCES WORK
# SOURCES holds rtl/ and tb/models/ of one revision. The report goes to
# WORK/report.txt.
set -uo pipefail

cd "$(dirname "$0")/../.."

sources=$1
work=$2
wall=${RESET_HOLD_WALL:-300}

rm -rf "$work"
mkdir -p "$work"
report=$work/report.txt
start=$(date +%s)

finish() {
    echo "runtime $(( $(date +%s) - start )) s" >> "$report"
    cat "$report"
    exit "$1"
}

if ! command -v yosys > /dev/null; then
    echo "RESET HOLD FAIL yosys is not on the path" > "$report"
    finish 1
fi

# ------------------------------------------------------------------------------
# Boxes
# ------------------------------------------------------------------------------

# Port lists of the cluster, the memory models and the kit cells, each ended
# after its header. A header that doesn't end in ");" breaks the read.
boxed=("$sources/rtl/cluster/cdu_cluster.sv" "$sources"/tb/models/fakeram7_*.v "$sources/tb/models/asap7_cells.sv")
for file in "${boxed[@]}"; do
    if [[ ! -f $file ]]; then
        echo "RESET HOLD FAIL $file is missing" > "$report"
        finish 1
    fi
done
awk '/^module / { print "(* blackbox *)"; inside = 1 }
     inside     { print }
     inside && /^\);/ { print "endmodule\n"; inside = 0 }' "${boxed[@]}" > "$work/boxes.sv"

# ------------------------------------------------------------------------------
# Cone
# ------------------------------------------------------------------------------

status=0
WORK=$work SOURCES=$sources timeout "$wall" \
    yosys -q -l "$work/yosys.log" -c tests/reset_hold/reset_hold.tcl > /dev/null 2>&1 || status=$?

if (( status != 0 )); then
    {
        echo "RESET HOLD FAIL Yosys stopped with status $status, the end of $work/yosys.log:"
        tail -n 15 "$work/yosys.log"
    } >> "$report"
    finish 1
fi
if [[ $(tail -n 1 "$report") != "RESET HOLD PASS" ]]; then
    finish 1
fi
finish 0
