#!/usr/bin/env python3
"""Technology set-up of rlu, written from the installed ASAP7 platform."""

import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

VT_LIST = ["LVT", "RVT", "SLVT"]
SLVT_MAX_PERCENT = 35

# Flops that have no SDFH scan twin, or an asynchronous set or reset that no scan flop offers.
OWN_DONT_USE = ["DFFHQx4_ASAP7_75t_*", "DFFLQx4_ASAP7_75t_*", "DFFASRHQNx1_ASAP7_75t_*"]

CLOCK_BUFFERS = ["BUFx4", "BUFx8", "BUFx12"]
CLOCK_ROOT_BUFFER = "BUFx16f"
CLOCK_INVERTER_PREFIX = "CKINVDC"
# Hold repair takes the kit's RVT delay cells, which the platform's *xp* pattern bars. At FF an HB4xp67
# gives 35 ps for 0.102 um2 and a BUFx2 11 ps for 0.073 um2, so a picosecond of hold costs less than half
# the area. They stay on the don't-use list, and hold repair frees them for itself alone.
HOLD_BUFFERS = ["HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R"]
HOLD_DELAY_CELLS = "HB*xp67_ASAP7_75t_*"

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
CLOCK_LAYER = "M5"

# The placement estimate follows Steiner trees, which the global router's detours and vias make longer.
# On run R07's global route the estimate matched the routed WNS and TNS at SS with its wire RC scaled by
# 1.25 (-61.0 ps unscaled, -99.1 at 1.15 and -139.2 at 1.3, against -131.9), so every stage before
# global route now sees that much more wire.
PLACEMENT_DETOUR = 1.25

# Stage margins, slack in ps and slew and capacitance in percent of the limit. Setup margins shrink as the
# wire estimate nears extraction, and hold is first repaired once the tree gives real skew.
MARGINS = {
    "place_setup_margin": 40,
    "place_hold_margin": 0,
    "cts_setup_margin": 25,
    "cts_hold_margin": 15,
    "grt_setup_margin": 15,
    "grt_hold_margin": 10,
    "slew_margin": 20,
    "cap_margin": 20,
    # Run R15: the one net over the slew limit at sign-off (82 pins of a select line, 360.3 ps at SS
    # against 320) read 237.2 ps on global-route parasitics, 0.66 of sign-off's figure, below the repair
    # goal of 256 ps that a 20% margin gives. At 35% the goal is 208 ps.
    "grt_slew_margin": 35,
    # Run R15: hold at FF missed on three paths from input ports (-3.7, -2.5 and -2.3 ps) that global
    # route had left at or over its 10 ps margin. An input's hold check runs from the mean arrival at the
    # port registers to its capture register, and that skew moved by up to 14 ps from global-route
    # estimate to sign-off extraction. Paths from data inputs get this much more margin at global route.
    "grt_input_hold_margin": 15,
}


def platform_settings(platform, vt_list, corner):
    """Evaluates the platform's config.mk through make, as ORFS does."""
    names = ["DONT_USE_CELLS", "LIB_FILES", "BC_NLDM_LIB_FILES", "TECH_LEF", "SC_LEF",
             "ADDITIONAL_LEFS", "SET_RC_TCL", "RCX_RULES", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PRIMARY_VT_TAG"]
    script = f"PLATFORM_DIR := {platform}\ninclude $(PLATFORM_DIR)/config.mk\n"
    script += "".join(f"$(info {name}=$({name}))\n" for name in names) + "all: ;\n"
    result = subprocess.run(["make", "-s", "-f", "-", f"ASAP7_USE_VT={' '.join(vt_list)}", f"CORNER={corner}"],
                            input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.split()
    missing = [name for name in names if not settings.get(name)]
    if missing:
        sys.exit(f"gen_setup: the platform's config.mk gives no {', '.join(missing)}")
    return settings


def liberty_cells(paths):
    """{cell: {"inputs": [pins], "functions": [output functions]}} from Liberty files."""
    cells, cell = {}, None
    pin_name, direction = None, None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                if match := re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line):
                    cell = cells.setdefault(match[1], {"inputs": [], "functions": []})
                elif cell is None:
                    continue
                elif match := re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line):
                    pin_name, direction = match[1], None
                elif match := re.match(r"\s*direction\s*:\s*\"?(\w+)", line):
                    direction = match[1]
                    if direction == "input" and pin_name not in cell["inputs"]:
                        cell["inputs"].append(pin_name)
                elif (match := re.match(r"\s*function\s*:\s*\"(.*)\"", line)) and direction == "output":
                    cell["functions"].append(match[1].replace(" ", ""))
    if not cells:
        sys.exit("gen_setup: no cell found in the Liberty files")
    return cells


def lef_macros(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M))
    return names


def lef_layers(path):
    """{layer: (width, pitch)} of the routing layers in the technology LEF."""
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", Path(path).read_text(), re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        pitches = re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?", body, re.M)
        horizontal = re.search(r"DIRECTION\s+HORIZONTAL", body)
        # a PITCH with x and y values: a horizontal layer's tracks follow y
        pitch = pitches[2] if pitches[2] and horizontal else pitches[1]
        layers[name] = (float(width[1]), float(pitch))
    return layers


def rcx_tables(path):
    """{(metal, context): [[separation, coupling, fringe, resistance], ...]} from OpenRCX rules."""
    tables, lines = {}, Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"^Metal (\d+) (.+)$", lines[index])
        if match and index + 1 < len(lines) and lines[index + 1].startswith("DIST"):
            rows, index = [], index + 2
            while not lines[index].startswith("END"):
                rows.append([float(value) for value in lines[index].split()])
                index += 1
            tables[(int(match[1]), match[2].strip())] = rows
        index += 1
    return tables


def layer_rc(tables, layers, names):
    """Resistance (kohm/um) and capacitance (fF/um) of a minimum-width wire on each layer.

    We take the capacitance of a wire that runs between crossing wires on the layers below and above, with a free
    track on either side of it (about half the tracks in use). The rules hold each side's share, so both are added.
    """
    values = {}
    for name in names:
        metal = int(name[1:])
        width, pitch = layers[name]
        resistance = tables.get((metal, "RESOVER 0"))
        if not resistance:
            sys.exit(f"gen_setup: the extraction rules have no resistance for {name}")
        for context in (f"OVER {metal - 1} UNDER {metal + 1}", f"UNDER {metal + 1}", f"OVER {metal - 1}"):
            if rows := tables.get((metal, context)):
                break
        else:
            sys.exit(f"gen_setup: the extraction rules have no capacitance table for {name}")
        separation = 2 * pitch - width
        row = min(rows, key=lambda row: abs(row[0] - separation))
        if abs(row[0] - separation) > 0.25 * separation:
            sys.exit(f"gen_setup: no row of {name} {context} near a separation of {separation:g} um")
        values[name] = (resistance[0][3], 2 * 1000 * (row[1] + row[2]))
    return values


def stock_layer_rc(set_rc):
    """{layer: (resistance, capacitance)} of the platform's own set_layer_rc commands."""
    found = re.findall(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", Path(set_rc).read_text())
    if not found:
        sys.exit(f"gen_setup: {set_rc} gives no layer RC")
    return {name: (float(r), float(c)) for name, r, c in found}


def fitted_rc(rc, path, stock):
    """The kit's figures times the fitted factors, never below the platform's stock figures."""
    factors = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or line.startswith("layer,") or not line.strip():
            continue
        name, resistance, capacitance = line.split(",")
        if name not in rc:
            sys.exit(f"gen_setup: {path} names {name}, which is no routing layer")
        factors[name] = (float(resistance), float(capacitance))
    if not factors:
        sys.exit(f"gen_setup: {path} holds no factor")
    fitted = {}
    for name, (resistance, capacitance) in rc.items():
        resistance_factor, capacitance_factor = factors.get(name, (1.0, 1.0))
        floor = stock.get(name, (0.0, 0.0))
        fitted[name] = (max(resistance * resistance_factor, floor[0]), max(capacitance * capacitance_factor, floor[1]))
    return fitted


def via_resistance(set_rc):
    found = dict(re.findall(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", Path(set_rc).read_text()))
    if not found:
        sys.exit(f"gen_setup: {set_rc} gives no via resistance")
    return {name: float(value) for name, value in found.items()}


def matched(patterns, cells):
    return {cell for cell in cells if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/tech")
    parser.add_argument("--rc-fit", default=os.environ.get("RLU_RC_FIT", "flow/tech/rc_fit.csv"),
                        help="per-layer factors from scripts/rc_fit.py, or none for the kit's own figures")
    args = parser.parse_args()
    platform = os.path.abspath(args.platform)

    slow = platform_settings(platform, VT_LIST, "WC")
    fast = platform_settings(platform, VT_LIST, "BC")
    primary = slow["PRIMARY_VT_TAG"][0]
    cells = liberty_cells(slow["LIB_FILES"])
    fast_cells = liberty_cells(fast["BC_NLDM_LIB_FILES"])
    macros = lef_macros(slow["SC_LEF"] + slow["ADDITIONAL_LEFS"])
    problems = []

    # don't-use
    dont_use = slow["DONT_USE_CELLS"] + [pattern for pattern in OWN_DONT_USE if pattern not in slow["DONT_USE_CELLS"]]
    for pattern in dont_use:
        if not matched([pattern], cells):
            problems.append(f"don't-use pattern {pattern} matches no cell")
    barred = matched(dont_use, cells)

    # cell lists
    def usable(name, kind, delay_cell=False):
        if name not in cells or name not in fast_cells:
            problems.append(f"{kind} {name} is missing from the slow or fast Liberty")
        elif name not in macros:
            problems.append(f"{kind} {name} has no LEF macro")
        elif name in barred and not delay_cell:
            problems.append(f"{kind} {name} is a don't-use cell")
        return name

    def is_buffer(name):
        cell = cells.get(name, {"inputs": [], "functions": []})
        return len(cell["inputs"]) == 1 and cell["functions"] == [cell["inputs"][0]]

    def is_inverter(name):
        cell = cells.get(name, {"inputs": [], "functions": []})
        return len(cell["inputs"]) == 1 and cell["functions"] in ([f"!{cell['inputs'][0]}"], [f"(!{cell['inputs'][0]})"])

    clock_buffers = [usable(f"{drive}_ASAP7_75t_{primary}", "clock buffer") for drive in CLOCK_BUFFERS]
    root_buffer = usable(f"{CLOCK_ROOT_BUFFER}_ASAP7_75t_{primary}", "clock root buffer")
    clock_inverters = [name for name in cells
                       if name.startswith(CLOCK_INVERTER_PREFIX) and name.endswith(f"_ASAP7_75t_{primary}") and name not in barred]
    clock_inverters.sort(key=lambda name: float(re.search(r"x(\d+(?:p\d+)?)_", name)[1].replace("p", ".")))
    clock_inverters = [usable(name, "clock inverter") for name in clock_inverters]
    hold_buffers = [usable(name, "hold buffer", fnmatch.fnmatchcase(name, HOLD_DELAY_CELLS)) for name in HOLD_BUFFERS]
    for name in clock_buffers + [root_buffer] + hold_buffers:
        if not is_buffer(name):
            problems.append(f"{name} is not a single-input buffer")
    for name in clock_inverters:
        if not is_inverter(name):
            problems.append(f"{name} is not a single-input inverter")
    if not clock_inverters:
        problems.append(f"no {CLOCK_INVERTER_PREFIX} cell in the primary Vt")

    # layer RC
    layers = lef_layers(slow["TECH_LEF"][0])
    missing = [name for name in SIGNAL_LAYERS + SUPPLY_LAYERS if name not in layers]
    if missing:
        sys.exit(f"gen_setup: the technology LEF has no routing layer {', '.join(missing)}")
    tables = rcx_tables(slow["RCX_RULES"][0])
    kit_rc = layer_rc(tables, layers, SIGNAL_LAYERS + SUPPLY_LAYERS)
    stock_rc = stock_layer_rc(slow["SET_RC_TCL"][0])
    rc = kit_rc if args.rc_fit == "none" else fitted_rc(kit_rc, args.rc_fit, stock_rc)
    vias = via_resistance(slow["SET_RC_TCL"][0])
    routed = SIGNAL_LAYERS[SIGNAL_LAYERS.index(slow["MIN_ROUTING_LAYER"][0]):SIGNAL_LAYERS.index(slow["MAX_ROUTING_LAYER"][0]) + 1]
    signal_rc = tuple(sum(rc[name][part] for name in routed) / len(routed) for part in (0, 1))
    if args.rc_fit != "none":
        signal_rc = tuple(value * PLACEMENT_DETOUR for value in signal_rc)

    if problems:
        sys.exit("gen_setup: " + "\n  ".join(problems))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    banner = f"# Generated by flow/tech/gen_setup.py from {platform}; rebuilt by make, not edited by hand"

    mk = [banner, "",
          "# Vt flavours; the first gives flops, tie cells and clock buffers",
          f"export ASAP7_USE_VT = {' '.join(VT_LIST)}",
          f"export RLU_SLVT_MAX_PERCENT = {SLVT_MAX_PERCENT}", "",
          "# the platform assigns DONT_USE_CELLS itself, so pass this one on make's command line",
          f"export RLU_DONT_USE_CELLS = {' '.join(dont_use)}", ""]
    # The cell lists serve only the stages after placement, so they stay out of what synthesis reads.
    (out / "setup.mk").write_text("\n".join(mk))

    tcl = [banner, "",
           "# Vt flavours",
           f"set ::rlu_vt_list {{{' '.join(VT_LIST)}}}",
           f"set ::rlu_slvt_max_percent {SLVT_MAX_PERCENT}", "",
           "# don't-use",
           f"set ::rlu_dont_use {{{' '.join(dont_use)}}}",
           "set_dont_use $::rlu_dont_use", "",
           "# clock and hold cells",
           f"set ::rlu_clock_buffers {{{' '.join(clock_buffers)}}}",
           f"set ::rlu_clock_root_buffer {root_buffer}",
           f"set ::rlu_clock_inverters {{{' '.join(clock_inverters)}}}",
           f"set ::rlu_hold_buffers {{{' '.join(hold_buffers)}}}", "",
           "# stage margins (ps, and percent of the limit)"]
    tcl += [f"set ::rlu_{name} {value}" for name, value in MARGINS.items()]
    if args.rc_fit == "none":
        tcl += ["", "# layer RC from the extraction rules (kohm/um, fF/um)"]
    else:
        tcl += ["", f"# layer RC from the extraction rules times the factors of {args.rc_fit}, at least the stock figures",
                "# (kohm/um, fF/um); the kit's and the stock figures follow each line"]
    for name, (r, c) in rc.items():
        line = f"set_layer_rc -layer {name} -resistance {r:.6g} -capacitance {c:.6g}"
        if args.rc_fit != "none":
            kit_r, kit_c = kit_rc[name]
            stock_r, stock_c = stock_rc.get(name, (0.0, 0.0))
            line += f" ;# kit {kit_r:.6g} {kit_c:.6g}, stock {stock_r:.6g} {stock_c:.6g}"
        tcl.append(line)
    tcl += [f"set_layer_rc -via {name} -resistance {value:.6g}" for name, value in vias.items()]
    detour = f", times {PLACEMENT_DETOUR} for detours and vias" if args.rc_fit != "none" else ""
    tcl += ["", f"# wire estimates before global route: clocks on {CLOCK_LAYER}, signals as the mean of {routed[0]} to {routed[-1]}{detour}",
            f"set_wire_rc -clock -layer {CLOCK_LAYER}",
            f"set_wire_rc -signal -resistance {signal_rc[0]:.6g} -capacitance {signal_rc[1]:.6g}", ""]
    (out / "setup.tcl").write_text("\n".join(tcl))
    print(f"gen_setup: wrote {out / 'setup.mk'} and {out / 'setup.tcl'} "
          f"({len(dont_use)} don't-use patterns, {len(barred)} cells barred, Vt {' '.join(VT_LIST)})")


if __name__ == "__main__":
    main()
