#!/usr/bin/env python3
# Scan shift simulation through every chain of a gate-level rlu netlist (Icarus)
import argparse
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True  # no __pycache__ in the repository
from gate_sim import ROOT, CheckError, cell_models, main_guard, plain_name, read_instances, run_logged, simulation_copy

CHAIN_COUNT = 8
CHAIN_LINE = re.compile(r"chain (\d+) clock (\S+) length (\d+) inversions (\d+) parity ([01])")
FLOP_LINE = re.compile(r"(\d+) (\d+) ([01]) (\S+)")
RESULT_LINE = re.compile(r"RESULT chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+) "
                         r"flops (\d+) flops_wrong (\d+)")


def read_report(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        chain_match = CHAIN_LINE.fullmatch(line)
        flop_match = FLOP_LINE.fullmatch(line)
        if chain_match:
            index, clock, length, inversions, parity = chain_match.groups()
            if int(inversions) % 2 != int(parity):
                raise CheckError(f"{path}:{number}: parity disagrees with the inversion count")
            chains[int(index)] = {"clock": clock, "length": int(length), "parity": int(parity), "flops": []}
        elif flop_match and int(flop_match.group(1)) in chains:
            index, position, parity, name = flop_match.groups()
            flops = chains[int(index)]["flops"]
            if int(position) != len(flops):
                raise CheckError(f"{path}:{number}: position {position} out of order")
            flops.append((name, int(parity)))
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")

    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path} gives chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"] or chain["length"] == 0:
            raise CheckError(f"chain {index} lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


def read_case(path, chains, instances):
    """SI pin edits from a case file; 'swap_si C1 P1 C2 P2' exchanges the scan inputs of two flops."""
    si_net = {plain_name(name): re.search(r"\.SI\(([^()]*)\)", pins) for cell, name, pins in instances
              if cell.startswith("SDFH")}
    edits = []
    for line in path.read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] != "swap_si" or len(words) != 5:
            raise CheckError(f"{path}: cannot read '{line}'")
        places = [(int(words[1]), int(words[2])), (int(words[3]), int(words[4]))]
        if any(chain not in chains or position >= chains[chain]["length"] for chain, position in places):
            raise CheckError(f"{path}: '{line}' names a flop that no chain has")
        first, second = [chains[chain]["flops"][position][0] for chain, position in places]
        if not si_net.get(first) or not si_net.get(second):
            raise CheckError(f"{path}: {first} or {second} has no SI net")
        edits.append((first, "SI", si_net[second].group(1)))
        edits.append((second, "SI", si_net[first].group(1)))
    if not edits:
        raise CheckError(f"{path} holds no edit")
    return edits


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of rlu")
    parser.add_argument("netlist", type=Path, help="gate-level netlist, for example build/pnr/6_final.v")
    parser.add_argument("--report", type=Path, default=ROOT / "build/pnr/reports/scan_chains.txt",
                        help="chain report of the same database")
    parser.add_argument("--cycles", type=int, help="shift cycles (default: longest chain + 64)")
    parser.add_argument("--case", type=Path, help="SI edits to apply to the run-time copy")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan_shift")
    args = parser.parse_args()
    started = time.time()

    for path in (args.netlist, args.report):
        if not path.is_file():
            raise CheckError(f"{path} not found")
    chains = read_report(args.report)
    longest = max(chain["length"] for chain in chains.values())
    cycles = args.cycles or longest + 64
    if cycles < longest + 64:
        raise CheckError(f"{cycles} cycles is less than the longest chain ({longest}) plus 64")

    # the report must belong to this netlist
    netlist_text = args.netlist.read_text()
    instances = read_instances(netlist_text)
    scan_flops = {plain_name(name) for cell, name, pins in instances if cell.startswith("SDFH")}
    chained = [name for chain in chains.values() for name, parity in chain["flops"]]
    if set(chained) != scan_flops or len(chained) != len(scan_flops):
        raise CheckError(f"the report chains {len(set(chained))} flops, the netlist has {len(scan_flops)} "
                         f"scan flops, {len(scan_flops ^ set(chained))} differ")

    # run-time copy of the netlist and the flop checks
    edits = read_case(args.case, chains, instances) if args.case else []
    args.work.mkdir(parents=True, exist_ok=True)
    copy = args.work / "rlu_scan.v"
    copy.write_text(simulation_copy(netlist_text, edits))
    with open(args.work / "scan_flops.vh", "w") as include:
        include.write("// written by scripts/scan_shift.py from the chain report\n")
        for index, chain in chains.items():
            for position, (name, parity) in enumerate(chain["flops"]):
                include.write(f"    check_flop({index}, {position}, 1'b{parity}, dut.{escaped(name)}.QN);\n")

    models, macros = cell_models()
    compile_command = ["iverilog", "-g2005", "-s", "scan_shift_tb", "-o", str(args.work / "scan_shift.vvp"),
                       "-I", str(args.work), str(ROOT / "sim/scan/scan_shift_tb.v"), str(copy)]
    compile_command += [str(path) for path in macros]
    for path in models:
        compile_command += ["-l", str(path)]
    run_logged(compile_command, args.work / "compile.log", timeout=600)

    run_command = ["vvp", "-n", str(args.work / "scan_shift.vvp"), f"+cycles={cycles}"]
    for index, chain in chains.items():
        run_command += [f"+length{index}={chain['length']}", f"+parity{index}={chain['parity']}"]
    output = run_logged(run_command, args.work / "simulation.log", timeout=1200)

    # one line per chain
    results = {int(match.group(1)): [int(value) for value in match.groups()[1:]]
               for match in RESULT_LINE.finditer(output)}
    if sorted(results) != list(range(CHAIN_COUNT)) or f"RESULT end cycles {cycles}" not in output:
        raise CheckError(f"the simulation did not reach its end, see {args.work / 'simulation.log'}")
    failed = 0
    print(f"{'chain':>5} {'clock':>8} {'length':>6} {'parity':>6} {'compared':>8} {'mismatch':>8} "
          f"{'unknown':>7} {'flops':>5} {'flops wrong':>11}")
    for index in range(CHAIN_COUNT):
        length, compared, mismatches, unknown, flops, flops_wrong = results[index]
        chain = chains[index]
        bad = (length != chain["length"] or compared != cycles - length or flops != length
               or mismatches or unknown or flops_wrong)
        failed += bool(bad)
        print(f"{index:>5} {chain['clock']:>8} {length:>6} {chain['parity']:>6} {compared:>8} {mismatches:>8} "
              f"{unknown:>7} {flops:>5} {flops_wrong:>11}{'  FAIL' if bad else ''}")

    summary = f"{CHAIN_COUNT} chains, {len(chained)} scan flops, {cycles} cycles, {time.time() - started:.0f} s"
    if failed:
        print(f"FAIL scan shift: {failed} of {CHAIN_COUNT} chains wrong ({summary})")
        return 1
    print(f"PASS scan shift: {summary}")
    return 0


if __name__ == "__main__":
    main_guard(main)
