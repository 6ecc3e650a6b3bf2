"""Stream the final DEF of rlu to GDS, with the standard cells of every flavour merged in."""

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
FLAVOURS = ["R", "L", "SL"]
MACROS = ["fakeram7_256x256", "fakeram_256x64", "fakeregfile_64x64"]
VIA_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0),
              "V6": (65, 0), "V7": (75, 0), "V8": (85, 0), "V9": (95, 0)}

# The kit has no layout for the SRAM macros, so they stay empty cells (black boxes) in the GDS.
EMPTY_ALLOWED = re.compile(r"fake.*")


def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


def component_count(def_path):
    with open(def_path) as stream:
        for line in stream:
            found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
            if found:
                return int(found.group(1))
    fail(f"{def_path} has no COMPONENTS section")


def expected_cuts(def_path, tech_lef):
    """The number of via cuts on each cut layer that the DEF's wires and supply nets place."""
    cuts = {}
    with open(tech_lef) as stream:
        lef = stream.read()
    for via in re.finditer(r"^VIA (\S+).*?^END \1", lef, re.M | re.S):
        counts, layer = {}, None
        for line in via.group(0).splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            elif re.match(r"\s*RECT", line) and layer in VIA_LAYERS:
                counts[layer] = counts.get(layer, 0) + 1
        cuts[via.group(1)] = counts

    with open(def_path) as stream:
        text = stream.read()
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        counts = {}
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if rule:
            rows_columns = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
            counts[rule.group(2)] = int(rows_columns.group(1)) * int(rows_columns.group(2)) if rows_columns else 1
        for shape in re.finditer(r"\+ (?:RECT|POLYGON) (\S+)", statement):
            if shape.group(1) in VIA_LAYERS:
                counts[shape.group(1)] = counts.get(shape.group(1), 0) + 1
        cuts[name.group(1)] = counts

    expected = dict.fromkeys(VIA_LAYERS, 0)
    for section_name in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.M | re.S)
        tokens = section.group(1).split() if section else []
        for position, token in enumerate(tokens):
            if token not in cuts:
                continue
            copies = 1
            after = tokens[position + 1:position + 6]
            if after[:1] and after[0] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                after = after[1:]
            if after[:1] == ["DO"]:
                copies = int(after[1]) * int(after[3])
            for layer, count in cuts[token].items():
                expected[layer] += count * copies
    return expected


def stream(def_path, gds_path, top_name):
    # technology and LEF
    # KLayout looks for the LEF files of a .lyt relative to the DEF's folder and only warns when it
    # finds none, after which every via from the technology LEF is missing. The LEF files are therefore
    # given here with absolute paths, and no LEF next to the DEF is read.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_files = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in FLAVOURS]
    lef_files += [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
    for path in lef_files:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    # DEF, then the cells' layout in place of their LEF abstracts
    layout = db.Layout()
    layout.read(def_path, options)
    if not layout.has_cell(top_name):
        fail(f"{def_path} has no cell {top_name}")
    top_index = layout.cell(top_name).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in FLAVOURS:
        path = os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
        if not os.path.isfile(path):
            fail(f"missing GDS {path}")
        layout.read(path)

    # the top and what it uses, without the rest of the libraries
    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))
    empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
    missing = [name for name in empty if not EMPTY_ALLOWED.match(name)]
    if missing:
        fail(f"cells without layout: {' '.join(sorted(missing))}")
    print(f"black boxes (no layout in the kit): {' '.join(sorted(empty)) or 'none'}")
    orphans = [cell.name for cell in result.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
    if orphans:
        fail(f"cells placed nowhere: {' '.join(sorted(orphans))}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    result.write(gds_path, save)


def check(def_path, gds_path, top_name):
    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"{gds_path} has the top cells {tops}, not only {top_name}")
    top = layout.cell(top_name)

    # every component an instance of its own cell
    expected = component_count(def_path)
    instances = sum(instance.size() for instance in top.each_inst() if not layout.cell(instance.cell_index).name.startswith("VIA_"))
    print(f"{instances} cell instances in {top_name}, {expected} components in the DEF")
    if instances != expected:
        fail(f"{gds_path} places {instances} cells, the DEF {expected}")

    # vias of the routing and the power grid, outside the cells
    library = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
    counts = {}
    for name, (number, datatype) in VIA_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            counts[name] = 0
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(library)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        counts[name] = count
    expected = expected_cuts(def_path, os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
    print("via cuts in the GDS (in the DEF): " + ", ".join(f"{name} {counts[name]} ({expected[name]})" for name in VIA_LAYERS))
    # The grid reaches M9, so every cut layer up to V8 carries cuts.
    lost = [name for name in VIA_LAYERS if counts[name] != expected[name] or (counts[name] == 0 and name != "V9")]
    if lost:
        fail(f"{gds_path} has other via cuts than the DEF on {' '.join(lost)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="final DEF")
    parser.add_argument("gds_path", help="GDS to write")
    parser.add_argument("--top", default="rlu")
    parser.add_argument("--check-only", action="store_true", help="check an existing GDS against the DEF")
    arguments = parser.parse_args()
    if arguments.check_only:
        check(arguments.def_path, arguments.gds_path, arguments.top)
        return
    # The GDS keeps a temporary name until it has passed the check, so that a failed stream is never
    # taken for the final layout.
    unchecked = arguments.gds_path + ".unchecked"
    stream(arguments.def_path, unchecked, arguments.top)
    check(arguments.def_path, unchecked, arguments.top)
    os.replace(unchecked, arguments.gds_path)
    print(f"{arguments.gds_path}: {os.path.getsize(arguments.gds_path) / 1e6:.1f} MB")


if __name__ == "__main__":
    main()
