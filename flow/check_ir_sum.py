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


def main(cluster_report, top_report):
    failed = False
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
        total = cluster[rail] + top[rail]
        status = "pass" if total <= LIMIT_PCT else "FAIL"
        failed |= total > LIMIT_PCT
        print(f"{status:<5} ir_signoff_sum_{rail:<17} {total:.2f}% "
              f"(cluster {cluster[rail]:.2f}%, top {top[rail]:.2f}%), at most {LIMIT_PCT:.1f}%")

    print("check_ir_sum: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
