#!/usr/bin/env python3
"""Layer RC correlation: wire delay on global-route parasitics against the sign-off SPEF, at SS in the func mode."""

import argparse
import dataclasses
import os
import pathlib
import statistics
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

LONG_NET_UM = 20.0
TOLERANCE = 0.10
REQUIRED_SHARE = 0.90
REQUIRED_MATCH = 0.80


class Failure(Exception):
    pass


@dataclasses.dataclass
class Compared:
    name: str
    layer: str
    length_um: float
    grt_ps: float
    signoff_ps: float

    @property
    def ratio(self):
        return self.grt_ps / self.signoff_ps

    @property
    def within(self):
        return abs(self.ratio - 1) <= TOLERANCE


def run_side(side, database, out, threads, extra):
    table = out / f"{side}.tsv"
    log = out / f"{side}.log"
    table.unlink(missing_ok=True)
    env = dict(os.environ, RLU_CORR_SIDE=side, RLU_CORR_DB=str(database), RLU_CORR_OUT=str(table), **extra)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(ROOT / "scripts/rc_correlation.tcl")]
    with open(log, "w") as stream:
        process = subprocess.Popen(command, cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT)
    return process, table, log


def read_table(table, log):
    if not table.exists():
        raise Failure(f"{table} was not written; see {log}")
    lines = table.read_text().splitlines()
    if len(lines) < 2 or not lines[-1].startswith("# end "):
        raise Failure(f"{table} is incomplete; see {log}")
    header = lines[0].split("\t")
    nets = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{table} line {number} has {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        try:
            row["drivers"] = int(row["drivers"])
            row["wire_cap_ff"] = float(row["wire_cap_ff"])
            row["delay_ps"] = float(row["delay_ps"]) if row["delay_ps"] else None
            row["length_um"] = float(row["length_um"])
            row["layers"] = {name: float(length) for name, length in
                             (item.split(":") for item in row["layers"].split(",") if item)}
        except ValueError as error:
            raise Failure(f"{table} line {number}: {error}")
        nets[row["net"]] = row
    if int(lines[-1].split()[2]) != len(nets):
        raise Failure(f"{table} counts {lines[-1].split()[2]} nets and holds {len(nets)}")
    return nets


def compare(grt, signoff):
    """The nets compared, and the long nets left out by reason."""
    compared = []
    left_out = {}
    for name, routed in signoff.items():
        if routed["length_um"] <= LONG_NET_UM:
            continue
        estimate = grt.get(name)
        if routed["drivers"] != 1:
            reason = f"{routed['drivers']} drivers"
        elif routed["wire_cap_ff"] <= 0 or routed["delay_ps"] is None:
            reason = "no sign-off parasitics"
        elif estimate is None:
            reason = "absent from the global-route database"
        elif (estimate["driver"], estimate["loads"]) != (routed["driver"], routed["loads"]):
            reason = "pins differ between the databases"
        elif estimate["wire_cap_ff"] <= 0 or estimate["delay_ps"] is None:
            reason = "no global-route parasitics"
        elif routed["delay_ps"] <= 0:
            reason = "zero sign-off wire delay"
        else:
            layer = max(routed["layers"], key=routed["layers"].get)
            compared.append(Compared(name, layer, routed["length_um"], estimate["delay_ps"], routed["delay_ps"]))
            continue
        left_out.setdefault(reason, []).append(name)
    return compared, left_out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grt-db", default="build/pnr/5_1_grt.odb", help="global-route database")
    parser.add_argument("--layer-rc", default="build/tech/setup.tcl", help="set_layer_rc commands for the global-route side")
    parser.add_argument("--routed-db", default="build/pnr/6_final.odb", help="routed database")
    parser.add_argument("--spef", default="build/signoff/rlu/parasitics/SS.spef", help="sign-off SPEF at SS")
    parser.add_argument("--out", default="build/corr", help="folder for the logs and tables")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.chdir(ROOT)
    for path in (args.grt_db, args.layer_rc, args.routed_db, args.spef):
        if not pathlib.Path(path).is_file():
            raise Failure(f"{path} does not exist")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # both sides at once, each on half the threads
    start = time.monotonic()
    threads = max(1, args.threads // 2)
    sessions = [run_side("grt", pathlib.Path(args.grt_db).resolve(), out.resolve(), threads,
                         {"RLU_CORR_LAYER_RC": str(pathlib.Path(args.layer_rc).resolve())}),
                run_side("signoff", pathlib.Path(args.routed_db).resolve(), out.resolve(), threads,
                         {"RLU_CORR_SPEF": str(pathlib.Path(args.spef).resolve())})]
    codes = [process.wait() for process, _, _ in sessions]
    for code, (_, _, log) in zip(codes, sessions):
        if code != 0:
            raise Failure(f"openroad exited with {code}; see {log}")
    grt, signoff = (read_table(table, log) for _, table, log in sessions)

    compared, left_out = compare(grt, signoff)
    long_nets = len(compared) + sum(len(names) for names in left_out.values())
    within = [net for net in compared if net.within]

    with open(out / "nets.tsv", "w") as stream:
        stream.write("net\tlayer\tlength_um\tgrt_ps\tsignoff_ps\tratio\n")
        for net in sorted(compared, key=lambda net: abs(net.ratio - 1), reverse=True):
            stream.write(f"{net.name}\t{net.layer}\t{net.length_um:.2f}\t{net.grt_ps:.4f}\t{net.signoff_ps:.4f}\t{net.ratio:.4f}\n")

    print(f"Global route: {args.grt_db} with {args.layer_rc}")
    print(f"Sign-off:     {args.routed_db} with {args.spef}")
    print(f"Signal nets over {LONG_NET_UM:g} um of routed wire: {long_nets}")
    print(f"Compared: {len(compared)}")
    for reason, names in sorted(left_out.items()):
        print(f"Left out, {reason}: {len(names)} (for example {names[0]})")
    if compared:
        ratios = sorted(net.ratio for net in compared)
        print(f"Ratio of global-route to sign-off wire delay: median {statistics.median(ratios):.3f}, "
              f"10th percentile {ratios[len(ratios) // 10]:.3f}, 90th percentile {ratios[len(ratios) * 9 // 10]:.3f}")
        print("\nLayer with most of the net's wire   nets   median ratio   within 10%")
        for layer in sorted({net.layer for net in compared}):
            group = [net for net in compared if net.layer == layer]
            share = sum(net.within for net in group) / len(group)
            median = statistics.median(net.ratio for net in group)
            print(f"{layer:35s} {len(group):6d}   {median:12.3f}   {100 * share:9.1f}%")
        print(f"\nWithin {100 * TOLERANCE:g}%: {len(within)} of {len(compared)} nets, "
              f"{100 * len(within) / len(compared):.1f}% (at least {100 * REQUIRED_SHARE:g}%)")
    print(f"Each compared net: {out / 'nets.tsv'}")
    print(f"Run time {time.monotonic() - start:.0f} s")

    misses = []
    if not compared:
        misses.append("no net was compared")
    else:
        if len(compared) < REQUIRED_MATCH * long_nets:
            misses.append(f"only {len(compared)} of {long_nets} long nets were matched (at least {100 * REQUIRED_MATCH:g}%)")
        if len(within) < REQUIRED_SHARE * len(compared):
            misses.append(f"{100 * len(within) / len(compared):.1f}% of the nets are within {100 * TOLERANCE:g}%")
    for miss in misses:
        print(f"FAIL: {miss}")
    print("RC correlation:", "FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL: {error}")
        print("RC correlation: FAIL")
        sys.exit(1)
