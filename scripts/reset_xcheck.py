#!/usr/bin/env python3
# Four-state Icarus run of rlu from an all-X start in each reset order: no unknown control output after reset
import argparse
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True  # no __pycache__ in the repository
from gate_sim import ROOT, CheckError, cell_models, main_guard, run_logged, simulation_copy

RESULT_LINE = re.compile(r"RESULT edges (\d+) unknown (\d+) errors (\d+) status (\S+)")
MINIMUM_EDGES = 300
ORDERS = ("both", "core_first", "cfg_first")


def rtl_sources(cases):
    """The RTL, with the module of each case file in place of the RTL file that defines it."""
    sources = sorted((ROOT / "rtl").glob("*.v"))
    for case in cases:
        if not case.is_file():
            raise CheckError(f"{case} not found")
        modules = re.findall(r"^\s*module\s+(\w+)", case.read_text(), re.M)
        if len(modules) != 1:
            raise CheckError(f"{case} must hold exactly one module")
        replaced = [path for path in sources if re.search(r"^\s*module\s+%s\b" % modules[0], path.read_text(), re.M)]
        if len(replaced) != 1:
            raise CheckError(f"no single RTL file defines {modules[0]}")
        print(f"{modules[0]} is taken from {case}")
        sources = [path for path in sources if path != replaced[0]] + [case]
    return sources + sorted((ROOT / "sim/models").glob("*.v")) + sorted((ROOT / "sim/cells").glob("*.v"))


def run_order(order, work):
    """Simulate one reset order and return (edges, unknown, errors, status)."""
    started = time.time()
    log = work / f"simulation_{order}.log"
    output = run_logged(["vvp", "-n", str(work / "reset_xcheck.vvp"), f"+order={order}"], log, timeout=1200)

    for line in output.splitlines():
        if line.startswith(("XCHECK", "ERROR")):
            print(f"{order}: {line}")
    result = RESULT_LINE.search(output)
    if not result or "RESULT end" not in output:
        raise CheckError(f"the {order} simulation did not reach its end, see {log}")
    edges, unknown, errors = (int(value) for value in result.groups()[:3])
    print(f"{order}: {unknown} unknown control outputs, {errors} errors, {edges} core edges checked, "
          f"STATUS 0x{result.group(4)}, {time.time() - started:.0f} s")
    return edges, unknown, errors, result.group(4)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of rlu")
    parser.add_argument("--netlist", type=Path, help="run on this gate-level netlist instead of the RTL")
    parser.add_argument("--case", type=Path, action="append", default=[],
                        help="RTL module to use in place of the one in rtl/ (repeatable)")
    parser.add_argument("--order", choices=ORDERS,
                        help="run this reset order only (default: every order)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/reset_xcheck")
    args = parser.parse_args()
    started = time.time()
    if args.netlist and args.case:
        raise CheckError("--case applies to the RTL only")
    args.work.mkdir(parents=True, exist_ok=True)

    command = ["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", str(args.work / "reset_xcheck.vvp"),
               str(ROOT / "sim/reset/reset_xcheck_tb.v")]
    if args.netlist:
        if not args.netlist.is_file():
            raise CheckError(f"{args.netlist} not found")
        copy = args.work / "rlu_gates.v"
        copy.write_text(simulation_copy(args.netlist.read_text()))
        models, macros = cell_models()
        command += [str(copy)] + [str(path) for path in macros]
        for path in models:
            command += ["-l", str(path)]
        view = f"netlist {args.netlist}"
    else:
        command += [str(path) for path in rtl_sources(args.case)]
        view = "RTL"
    run_logged(command, args.work / "compile.log", timeout=600)

    # one build, one run per order
    orders = [args.order] if args.order else list(ORDERS)
    results = {order: run_order(order, args.work) for order in orders}

    failed = [order for order, (edges, unknown, errors, _) in results.items()
              if unknown or errors or edges < MINIMUM_EDGES]
    unknown = sum(result[1] for result in results.values())
    errors = sum(result[2] for result in results.values())
    runs = ", ".join(f"{order} {edges} core edges STATUS 0x{status}"
                     for order, (edges, _, _, status) in results.items())
    summary = f"{view}, {runs}, {time.time() - started:.0f} s"
    if failed:
        print(f"FAIL reset X check: {unknown} unknown control outputs, {errors} errors in {' '.join(failed)} "
              f"({summary})")
        return 1
    print(f"PASS reset X check: every control output known ({summary})")
    return 0


if __name__ == "__main__":
    main_guard(main)
