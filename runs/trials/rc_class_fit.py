#!/usr/bin/env python3
"""Trial for doc/correlation.rst: the share of nets within 10% once each net of an RC correlation is
divided by the median of its class (layer, routed length, fanout), fitted on the same nets.

Usage: rc_class_fit.py CORR_FOLDER (the --out folder of scripts/rc_correlation.py)."""

import csv
import statistics
import sys
from collections import defaultdict


def table(path):
    with open(path) as stream:
        return {row["net"]: row for row in csv.DictReader(stream, delimiter="\t") if not row["net"].startswith("#")}


def share(ratios):
    return sum(abs(ratio - 1) <= 0.10 for ratio in ratios) / len(ratios)


def main(folder):
    grt, signoff = table(f"{folder}/grt.tsv"), table(f"{folder}/signoff.tsv")
    nets = list(table(f"{folder}/nets.tsv").values())
    if not nets:
        raise SystemExit(f"FAIL: {folder}/nets.tsv holds no net")
    rows = []
    for net in nets:
        length = float(net["length_um"])
        fanout = len(grt[net["net"]]["loads"].split())
        length_class = 0 if length < 30 else 1 if length < 50 else 2 if length < 80 else 3
        fanout_class = 0 if fanout == 1 else 1 if fanout <= 3 else 2 if fanout <= 8 else 3
        cap = float(grt[net["net"]]["wire_cap_ff"]) / float(signoff[net["net"]]["wire_cap_ff"])
        rows.append(((net["layer"], length_class, fanout_class), float(net["ratio"]), cap))
    groups = defaultdict(list)
    for key, ratio, _ in rows:
        groups[key].append(ratio)
    medians = {key: statistics.median(ratios) for key, ratios in groups.items()}
    caps = sorted(cap for _, _, cap in rows)
    print(f"nets {len(rows)}, classes {len(groups)}")
    print(f"wire delay within 10%: {100 * share([ratio for _, ratio, _ in rows]):.1f}%")
    print(f"after the class medians: {100 * share([ratio / medians[key] for key, ratio, _ in rows]):.1f}%")
    print(f"wire capacitance: 10th percentile {caps[len(caps) // 10]:.2f}, 90th {caps[len(caps) * 9 // 10]:.2f}, "
          f"within 10% {100 * share(caps):.1f}%")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    main(sys.argv[1])
