#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells, macros and partitions.

Inputs come from the environment: DEF, TOP (the design's cell), LEFS and GDS
(lists separated by spaces), TECHNOLOGY (the KLayout .lyt) and OUTPUT.
Cells named in EMPTY_ALLOWED (a regular expression, default fakeram.*) may
stay without a layout.
"""

import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    def_path = os.environ["DEF"]
    top_name = os.environ["TOP"]
    lefs = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
    layouts = [os.path.abspath(path) for path in os.environ["GDS"].split()]
    output = os.environ["OUTPUT"]
    empty_allowed = re.compile(os.environ.get("EMPTY_ALLOWED", "fakeram.*"))

    technology = db.Technology()
    technology.load(os.environ["TECHNOLOGY"])
    options = technology.load_layout_options
    # The technology's LEF paths count from the DEF's folder, and a DEF read from elsewhere
    # silently loses its vias, so the LEFs are given here by absolute path.
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"error: {def_path} has no cell {top_name}")

    # cells that stand for LEF macros are emptied, so that their layouts take their place
    macros = lef_macros(lefs)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in macros:
            cell.clear()

    # a partition's layout holds the standard cells too, which are the library's own
    merge_options = db.LoadLayoutOptions()
    merge_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in layouts:
        print(f"merging {path}")
        layout.read(path, merge_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
            if empty_allowed.fullmatch(cell.name):
                print(f"note: {cell.name} has no layout and stays an empty cell")
            else:
                print(f"error: {cell.name} has no layout")
                errors += 1
    used = set(merged_top.called_cells())
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.cell_index() not in used:
            print(f"error: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, no GDS written")

    merged.write(output)
    print(f"wrote {output}: {merged.cells()} cells")


if __name__ == "__main__":
    main()
