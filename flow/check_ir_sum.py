#!/usr/bin/env python3
# ==============================================================================
# check_ir_sum.py  Sign-off IR drops of both levels summed per rail
# ==============================================================================

import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


def drops(path):
    with open(path) as report_file:
        report = json.load(report_file)
    found = {}
    for item in report["checks"]["ir"].get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: unparsed drop '{item.get('text')}'")
        found[match.group(1)] = float(value.group(1))
    return found


def pending_keys(path):
    """Keys of the project's own rows in the pending list, * for any part."""
    keys = []
    with open(path) as pending_file:
        for line in pending_file:
            match = re.match(r"([A-Za-z0-9_*]+)\s", line)
            if match:
                keys.append(match.group(1))
    return keys


def listed(key, keys):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), key) for pattern in keys)


def main(cluster_report, top_report, pending="signoff/pending"):
    failed = False
    open_rows = []
    try:
        keys = pending_keys(pending)
    except OSError as error:
        print(f"FAIL  pending list                     {error}")
        return 1
    try:
        cluster = drops(cluster_report)
        top = drops(top_report)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  ir_signoff_sum                   {error}")
        return 1

    for rail in RAILS:
        if rail not in cluster or rail not in top:
            print(f"FAIL  ir_signoff_sum_{rail:<17} no sign-off drop of both levels")
            failed = True
            continue
        key = f"ir_signoff_sum_{rail}"
        total = cluster[rail] + top[rail]
        met = total <= LIMIT_PCT
        figure = (f"{total:.2f}% (cluster {cluster[rail]:.2f}%, top {top[rail]:.2f}%), "
                  f"at most {LIMIT_PCT:.1f}%")
        if met and listed(key, keys):
            print(f"FAIL  {key:<32} {figure}, met: remove its row from the pending list")
            failed = True
        elif met:
            print(f"pass  {key:<32} {figure}")
        elif listed(key, keys):
            print(f"open  {key:<32} {figure}, listed as pending")
            open_rows.append(key)
        else:
            print(f"FAIL  {key:<32} {figure}")
            failed = True

    if failed:
        print("check_ir_sum: FAIL")
        return 1
    if open_rows:
        print(f"check_ir_sum: OPEN, {len(open_rows)} listed as pending")
        return 0
    print("check_ir_sum: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
