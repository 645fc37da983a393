#!/usr/bin/env python3
# =============================================================================
# stream_gds.py
# GDS of the routed DEF merged with the cell layouts
# =============================================================================

import argparse
import fnmatch
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"stream: ERROR: {message}")
    sys.exit(1)


def read_kit(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set kit\((\w+)\) (.*)$", line.strip())
            if match:
                text = match.group(2)
                if text.startswith("{") and text.endswith("}"):
                    text = text[1:-1]
                values[match.group(1)] = text.split()
    for key in ("platform", "tech_lef", "cell_lefs", "macro_lefs", "cell_gds", "macro_names"):
        if key not in values:
            fail(f"kit set-up {path} has no entry {key}")
    return values


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


# -----------------------------------------------------------------------------
# Technology copy
# -----------------------------------------------------------------------------
# The platform's .lyt names its LEF files relative to the folder of the DEF,
# and a DEF read from elsewhere silently loses its vias. The run-time copy
# names every LEF by its full path instead.
def write_technology(platform, lef_files, work_dir):
    source = os.path.join(platform, "KLayout", "asap7.lyt")
    if not os.path.isfile(source):
        fail(f"missing layer map and technology file {source}")
    tree = ElementTree.parse(source)
    lefdef = tree.getroot().find("reader-options/lefdef")
    if lefdef is None or lefdef.find("layer-map") is None:
        fail(f"{source} has no LEF/DEF layer map")
    for entry in lefdef.findall("lef-files"):
        lefdef.remove(entry)
    for path in lef_files:
        entry = ElementTree.SubElement(lefdef, "lef-files")
        entry.text = os.path.abspath(path)
    base = tree.getroot().find("base-path")
    if base is not None:
        base.text = os.path.join(platform, "KLayout")
    target = os.path.join(work_dir, "asap7.lyt")
    tree.write(target, encoding="utf-8", xml_declaration=True)
    return target


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = read_kit(args.kit)
    os.makedirs(args.work, exist_ok=True)
    platform = kit["platform"][0]
    lef_files = kit["tech_lef"] + kit["cell_lefs"] + kit["macro_lefs"]
    for path in lef_files + kit["cell_gds"] + [args.def_file]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # -------------------------------------------------------------------------
    # DEF with its LEF views
    # -------------------------------------------------------------------------
    technology = db.Technology()
    technology.load(write_technology(platform, lef_files, args.work))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the DEF gives {len(tops)} top cells")
    top = tops[0]

    # -------------------------------------------------------------------------
    # Cell layouts in place of the LEF views
    # -------------------------------------------------------------------------
    masters = lef_macros(kit["cell_lefs"] + kit["macro_lefs"])
    cleared = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in masters:
            cell.clear()
            cleared.add(cell.name)
    for path in kit["cell_gds"]:
        layout.read(path)

    # -------------------------------------------------------------------------
    # Design cell alone
    # -------------------------------------------------------------------------
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top.name)
    result_top.copy_tree(top)

    # The memory macros are abstracts with no layout in the kit, so they
    # stay as empty cells that mark their place. Any other empty cell is
    # a cell whose layout was not found.
    allowed_empty = [f"{name}*" for name in kit["macro_names"]]
    empty = []
    macro_count = 0
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
            macro_count += 1
            continue
        if cell.is_empty():
            empty.append(cell.name)
    if empty:
        fail(f"{len(empty)} cells have no layout, first {sorted(empty)[:5]}")

    # -------------------------------------------------------------------------
    # Routing present
    # -------------------------------------------------------------------------
    # Signal vias are instances of via cells in the top. A run that lost
    # them has routing wires alone.
    via_instances = 0
    cell_instances = 0
    for instance in result_top.each_inst():
        name = result.cell(instance.cell_index).name
        if name in cleared:
            cell_instances += 1
        else:
            via_instances += 1
    if cell_instances == 0:
        fail("the top cell holds no standard cells")
    if via_instances == 0:
        fail("the top cell holds no vias, so the LEF views were not found")
    wire_layer = result.find_layer(20, 0)
    wire_shapes = 0 if wire_layer is None else result_top.shapes(wire_layer).size()
    if wire_shapes == 0:
        fail("the top cell holds no M2 wires")

    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    result.write(args.out, save_options)

    print(f"stream: {args.out}, {cell_instances} cell instances, {via_instances} via instances, "
          f"{wire_shapes} M2 shapes, {macro_count} empty macro cells")


if __name__ == "__main__":
    main()
