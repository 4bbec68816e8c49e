#!/usr/bin/env bash
# ==============================================================================
# check_slack.sh  Placed setup slack of each level against signoff/pending
# ==============================================================================
#
# A level and mode with negative slack passes only while signoff/pending has a
# row placed_slack_LEVEL_MODE. A missing or unreadable report fails.
set -uo pipefail

cd "$(dirname "$0")/.."

pending=${PENDING:-signoff/pending}
reports=${REPORTS:-build}
failed=0

for level in cluster top; do
    for mode in func shift; do
        report=$reports/$level/reports/3_place_$mode.rpt
        key=placed_slack_${level}_$mode
        if [[ ! -f $report ]]; then
            echo "FAIL $key: no report $report"
            failed=1
            continue
        fi
        wns=$(awk '$1 == "wns" && $2 == "max" {print $3; exit}' "$report")
        if [[ ! $wns =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
            echo "FAIL $key: no wns line in $report"
            failed=1
            continue
        fi
        listed=no
        grep -q "^$key[[:space:]]" "$pending" && listed=yes
        if awk -v value="$wns" 'BEGIN {exit !(value < 0)}'; then
            if [[ $listed == yes ]]; then
                echo "open $key: wns $wns ps, listed in $pending"
            else
                echo "FAIL $key: wns $wns ps, not listed in $pending"
                failed=1
            fi
        else
            if [[ $listed == yes ]]; then
                echo "FAIL $key: wns $wns ps is met, remove its row from $pending"
                failed=1
            else
                echo "pass $key: wns $wns ps"
            fi
        fi
    done
done

exit $failed
