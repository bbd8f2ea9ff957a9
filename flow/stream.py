import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # LAYOUT FROM THE DEF
    # LEF paths are given here in full, since the technology file's own
    # paths count from the DEF's folder and lose the vias elsewhere.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top_index = layout.cell(arguments.top).cell_index()

    # CELL LAYOUTS
    # Cells made from LEF are emptied so that the GDS cells take their place.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(layout.cell(arguments.top))

    # CHECKS
    errors = 0
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print("cell %s has no layout" % cell.name, file=sys.stderr)
            errors += 1
        if cell.name != arguments.top and cell.parent_cells() == 0:
            print("cell %s is placed nowhere" % cell.name, file=sys.stderr)
            errors += 1
    if errors:
        return 1

    result.write(arguments.out)
    print("wrote %s with %d cells" % (arguments.out, result.cells()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
