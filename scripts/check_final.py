#!/usr/bin/env python3
"""Final layout check of one level."""

import argparse
import os
import re
import sys


def read_pending(path):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def slack(report, kind):
    text = open(report).read()
    match = re.search(rf"^worst slack {kind}\s+(\S+)", text, re.M)
    if not match:
        sys.exit(f"FAIL: no 'worst slack {kind}' line in {report}")
    return float(match.group(1))


def count_lines(report):
    if not os.path.exists(report):
        sys.exit(f"FAIL: {report} is missing")
    return sum(1 for line in open(report) if line.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
    reports = arguments.reports
    results = []

    # Read the slack of both corners
    for corner in ("slow", "fast"):
        report = os.path.join(reports, f"final_{corner}.rpt")
        if not os.path.exists(report):
            sys.exit(f"FAIL: {report} is missing")
        for kind, name in (("max", "setup"), ("min", "hold")):
            value = slack(report, kind)
            results.append((f"{arguments.level}:flow_{name}_{corner}", value >= 0.0, f"{name} slack at the {corner} corner {value:+.2f} ns"))

    # Count router DRC and antenna violations
    drc = count_lines(os.path.join(reports, "final_drc.rpt"))
    results.append((f"{arguments.level}:flow_drc", drc == 0, f"{drc} lines in the router's DRC report"))
    antenna = count_lines(os.path.join(reports, "final_antenna.rpt"))
    results.append((f"{arguments.level}:flow_antenna", antenna == 0, f"{antenna} lines in the antenna report"))

    failed = 0
    for key, passed, text in results:
        if passed:
            print(f"PASS {text}")
        elif key in pending:
            print(f"OPEN {text} (listed as {key} in {arguments.pending})")
        else:
            print(f"FAIL {text}")
            failed += 1
    if failed:
        sys.exit(1)
    print(f"{arguments.level}: final layout checks passed or listed")


if __name__ == "__main__":
    main()
