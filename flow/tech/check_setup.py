#!/usr/bin/env python3
"""Holds a generated technology set-up to the platform's own settings: it may only remove cells or tighten margins."""

import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

import yaml

# our margin, and the ORFS variable that the platform would set
MARGINS = {
    "place_setup_margin": "SETUP_SLACK_MARGIN", "cts_setup_margin": "SETUP_SLACK_MARGIN", "grt_setup_margin": "SETUP_SLACK_MARGIN",
    "place_hold_margin": "HOLD_SLACK_MARGIN", "cts_hold_margin": "HOLD_SLACK_MARGIN", "grt_hold_margin": "HOLD_SLACK_MARGIN",
    "slew_margin": "SLEW_MARGIN", "cap_margin": "CAP_MARGIN", "grt_slew_margin": "SLEW_MARGIN",
    "grt_input_hold_margin": "HOLD_SLACK_MARGIN",
}
CELL_LISTS = ["clock_buffers", "clock_root_buffer", "clock_inverters", "hold_buffers"]
# The platform bars the kit's delay cells with its *xp* pattern, which is meant for the synthesized logic.
# Hold repair alone may take them, and frees them only while it runs.
HOLD_DELAY_CELLS = "HB*xp67_ASAP7_75t_*"
LAYERS = [f"M{number}" for number in range(1, 10)]


def platform(flow_home, vt_list):
    names = ["DONT_USE_CELLS", "LIB_FILES"] + sorted(set(MARGINS.values()))
    script = f"PLATFORM_DIR := {flow_home}/platforms/asap7\ninclude $(PLATFORM_DIR)/config.mk\n"
    script += "".join(f"$(info {name}=$({name}))\n" for name in names) + "all: ;\n"
    result = subprocess.run(["make", "-s", "-f", "-", f"ASAP7_USE_VT={' '.join(vt_list)}", "CORNER=WC"],
                            input=script, capture_output=True, text=True, check=True)
    settings = {name: value.split() for name, _, value in (line.partition("=") for line in result.stdout.splitlines())}
    defaults = yaml.safe_load(Path(flow_home, "scripts", "variables.yaml").read_text())
    for name in MARGINS.values():
        if not settings.get(name):
            settings[name] = [str((defaults.get(name) or {}).get("default") or 0)]
    return settings


def cell_names(paths):
    names = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", handle.read(), re.M))
    return names


def barred(patterns, cells):
    return {cell for cell in cells if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("setup_mk")
    parser.add_argument("setup_tcl")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    make_vars = dict(re.findall(r"^export\s+(\w+)\s*=\s*(.*)$", Path(args.setup_mk).read_text(), re.M))
    tcl_text = Path(args.setup_tcl).read_text()
    tcl_vars = {name: value.strip("{}").split() for name, value in re.findall(r"^set\s+::rlu_(\w+)\s+(\{[^}]*\}|\S+)", tcl_text, re.M)}
    failures, checked = [], 0

    def check(ok, message):
        nonlocal checked
        checked += 1
        if not ok:
            failures.append(message)

    vt_list = make_vars.get("ASAP7_USE_VT", "").split()
    check(vt_list and vt_list == tcl_vars.get("vt_list"), f"Vt lists differ or are empty: setup.mk {vt_list}, setup.tcl {tcl_vars.get('vt_list')}")
    check(0 < float((tcl_vars.get("slvt_max_percent") or ["100"])[0]) <= 35, "the SLVT share is not held at 35% or below")
    base = platform(args.flow_home, vt_list or ["RVT"])
    cells = cell_names(base["LIB_FILES"])
    check(len(cells) > 100, f"only {len(cells)} cells read from the platform's Liberty")

    # don't-use
    ours = make_vars.get("RLU_DONT_USE_CELLS", "").split()
    check(ours == tcl_vars.get("dont_use"), "setup.mk and setup.tcl list different don't-use cells")
    freed = sorted(barred(base["DONT_USE_CELLS"], cells) - barred(ours, cells))
    check(not freed, f"frees {len(freed)} cells that the platform bars, such as {', '.join(freed[:4])}")
    for pattern in ["DFFHQx4_ASAP7_75t_*"]:
        check(pattern in ours or barred(ours, cells) >= barred([pattern], cells), f"{pattern} is not a don't-use cell")
    for pattern in ours:
        check(barred([pattern], cells), f"don't-use pattern {pattern} matches no cell")

    # cell lists
    tags = {"_" + {"LVT": "L", "RVT": "R", "SLVT": "SL"}.get(vt, vt) for vt in vt_list}
    for name in CELL_LISTS:
        listed = tcl_vars.get(name, [])
        check(listed, f"setup.tcl has no {name}")
        for cell in listed:
            check(cell in cells, f"{name}: {cell} is not a cell of the platform's Liberty")
            delay_cell = name == "hold_buffers" and fnmatch.fnmatchcase(cell, HOLD_DELAY_CELLS)
            check(delay_cell or cell not in barred(ours + base["DONT_USE_CELLS"], {cell}), f"{name}: {cell} is a don't-use cell")
            check(any(cell.endswith(tag) for tag in tags), f"{name}: {cell} is of a Vt flavour that is not used")

    # margins
    for name, platform_name in MARGINS.items():
        value = tcl_vars.get(f"{name}")
        check(value, f"setup.tcl has no {name}")
        if value:
            floor = float(base[platform_name][0])
            check(float(value[0]) >= floor, f"{name} is {value[0]}, looser than the platform's {platform_name} of {floor:g}")

    # layer RC
    layer_rc = {layer: (float(r), float(c)) for layer, r, c in
                re.findall(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", tcl_text, re.M)}
    for layer in LAYERS:
        check(layer in layer_rc and min(layer_rc[layer]) > 0, f"{layer} has no positive resistance and capacitance")
    check(re.search(r"^set_wire_rc\s+-clock\s+-layer\s+M5\s*$", tcl_text, re.M), "the clock wire estimate is not on M5")
    check(re.search(r"^set_wire_rc\s+-signal\s", tcl_text, re.M), "no signal wire estimate")

    for message in failures:
        print(f"check_setup: FAIL {message}")
    print(f"check_setup: {checked - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
