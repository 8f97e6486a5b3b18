"""GDS merge of the routed design."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Read the DEF with the platform's layer map
    # The LEF files are given with absolute paths, because the technology
    # file's own paths count from the DEF's folder and a via lost that way
    # only warns.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")
    print(f"merge_gds: read {arguments.def_file}, {top.child_instances()} instances in {arguments.top}")

    # Empty the cells that the DEF reader built from the LEF macros
    # Via cells keep the shapes that the DEF reader drew.
    macros = set()
    for lef_file in arguments.lef[1:]:
        with open(lef_file) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    placed = {}
    for cell in layout.each_cell():
        if cell.name in macros and cell.parent_cells() > 0:
            cell.clear()
            placed[cell.name] = cell

    # Copy each cell's layout from the libraries
    found = set()
    for gds_file in arguments.gds:
        library = db.Layout()
        library.read(gds_file)
        for library_cell in library.each_cell():
            target = placed.get(library_cell.name)
            if target is None or library_cell.name in found:
                continue
            target.copy_tree(library_cell)
            found.add(library_cell.name)
        print(f"merge_gds: {gds_file} gave {len(found)} cells so far")

    # Stop on a placed cell that has no layout
    # Only cells that the pattern names may stay empty, as black boxes.
    allow_empty = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = sorted(name for name in placed if name not in found)
    empty = [name for name in missing if allow_empty and allow_empty.fullmatch(name)]
    missing = [name for name in missing if name not in empty]
    for name in empty:
        print(f"merge_gds: {name} has no layout and stays an empty cell")
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells have no layout: {' '.join(missing[:10])}")

    # Write the top cell and everything under it
    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    writer.select_cell(top.cell_index())
    layout.write(arguments.out, writer)
    print(f"merge_gds: wrote {arguments.out}")


if __name__ == "__main__":
    main()
