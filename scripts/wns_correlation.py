#!/usr/bin/env python3
"""WNS correlation: setup WNS after global route against the sign-off WNS of the func mode at SS."""

import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

LIMIT_PS = 25.0
FIGURE = "setup_slack_func_SS_ns"


class Failure(Exception):
    pass


def global_route_wns(path):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith("worst slack max"):
            match = re.fullmatch(r"worst slack max (-?\d+(?:\.\d+)?)\s*", line)
            if not match:
                raise Failure(f"{path} line {number} can't be read: {line!r}")
            return float(match.group(1))
    raise Failure(f"{path} has no 'worst slack max' line")


def signoff_wns(path):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise Failure(f"{path} has no figures")
    # An early run times the placed database without extraction, so its slack is not a sign-off figure.
    if report.get("early"):
        raise Failure(f"{path} is from an early run")
    value = report["figures"].get(FIGURE)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise Failure(f"{path} has no number for {FIGURE} (got {value!r})")
    return 1000.0 * value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grt-timing", default="build/pnr/reports/grt_timing.txt")
    parser.add_argument("--report", default="build/signoff/rlu/report.json")
    args = parser.parse_args()

    grt_timing = ROOT / args.grt_timing
    report = ROOT / args.report
    estimate = global_route_wns(grt_timing)
    signoff = signoff_wns(report)
    difference = estimate - signoff

    print(f"After global route ({args.grt_timing}): WNS {estimate:.1f} ps")
    print(f"Sign-off, func at SS ({args.report}, {FIGURE}): WNS {signoff:.1f} ps")
    print(f"Difference {difference:+.1f} ps (limit {LIMIT_PS:g} ps either way)")
    passed = abs(difference) <= LIMIT_PS
    print("WNS correlation:", "PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL: {error}")
        print("WNS correlation: FAIL")
        sys.exit(1)
