# Shared steps for our own Icarus runs on a gate-level netlist of rlu
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.M | re.S)
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|SL)$")


class CheckError(Exception):
    pass


def cell_models():
    # The kit ships Verilog for the R cells only. The L and SL cells have the same function, so the
    # netlist copy is renamed to R instead. The kit's own ICGx1 model is used here, because Icarus
    # refuses a second module of that name and the two models agree.
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    models = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    missing = [str(path) for path in models if not path.is_file()]
    if len(models) < 6 or missing:
        raise CheckError(f"cell models missing under {folder}: {missing or 'no asap7sc7p5t_*.v'}")
    macros = sorted((ROOT / "sim/models").glob("*.v"))
    if len(macros) != 3:
        raise CheckError(f"expected three macro models in sim/models, found {len(macros)}")
    return models, macros


def plain_name(name):
    return name[1:-1] if name.startswith("\\") else name


def read_instances(netlist_text):
    """Every instance as (cell, name as written, pin text), in netlist order."""
    return [(match.group(1), match.group(2), match.group(3)) for match in INSTANCE.finditer(netlist_text)]


def simulation_copy(netlist_text, pin_edits=()):
    """The netlist with every cell renamed to its R twin and each (instance, pin, net) edit applied."""
    edits = {}
    for instance, pin, net in pin_edits:
        edits.setdefault(instance, {})[pin] = net
    applied = set()

    def rewrite(match):
        cell, name, pins = match.groups()
        cell = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        for pin, net in edits.get(plain_name(name), {}).items():
            pins, count = re.subn(r"\.%s\([^()]*\)" % pin, lambda match: ".%s(%s)" % (pin, net), pins)
            if count != 1:
                raise CheckError(f"{plain_name(name)} has no single {pin} pin to edit")
            applied.add(plain_name(name))
        return f" {cell} {name} ({pins});"

    copy = INSTANCE.sub(rewrite, netlist_text)
    if set(edits) - applied:
        raise CheckError(f"instances to edit not found: {sorted(set(edits) - applied)}")
    return copy


def run_logged(command, log_path, timeout):
    """Run a tool with its output in log_path; a non-zero exit or a time-out raises CheckError."""
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    if result.returncode != 0:
        tail = Path(log_path).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log_path}\n" + "\n".join(tail))
    return Path(log_path).read_text()


def main_guard(function):
    try:
        sys.exit(function())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
