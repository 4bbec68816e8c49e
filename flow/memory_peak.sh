#!/usr/bin/env bash
# ==============================================================================
# memory_peak.sh  Runs a command and records its peak memory
# ==============================================================================
#
# Usage: flow/memory_peak.sh OUTPUT COMMAND...
# The resident memory of all processes of the command's session is summed
# every five seconds; OUTPUT gets the peak in MB and the wall time in minutes.
set -uo pipefail

output=$1
shift

start=$(date +%s)
setsid "$@" &
leader=$!
peak=0

while kill -0 "$leader" 2> /dev/null; do
    total=$(ps -o rss= -s "$leader" 2> /dev/null | awk '{sum += $1} END {print sum + 0}')
    (( total > peak )) && peak=$total
    sleep 5
done

wait "$leader"
status=$?
echo "peak $((peak / 1024)) MB, wall $(( ($(date +%s) - start) / 60 )) min, exit $status" > "$output"
exit $status
