import argparse
import math
import re
import sys

import klayout.db as db


def fill_cell(layout, source, name):
    """Copy the layout of cell name from source into the empty cell of that
    name, and the cells below it that layout does not hold yet."""
    target = layout.cell(name)
    if target is None:
        target = layout.create_cell(name)
    elif not target.is_empty():
        return target
    cell = source.cell(name)
    for index in source.layer_indexes():
        target.shapes(layout.layer(source.get_info(index))).insert(cell.shapes(index))
    for instance in cell.each_inst():
        child = fill_cell(layout, source, source.cell(instance.cell_index).name)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)
    return target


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
    # A cell that an earlier GDS filled keeps that layout: the kit's cells
    # come again inside a hardened block's GDS, and reading it over them
    # would draw every shape twice.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        source = db.Layout()
        source.read(path)
        if source.dbu != layout.dbu:
            numerator = round(source.dbu * 1e6)
            denominator = round(layout.dbu * 1e6)
            divisor = math.gcd(numerator, denominator)
            for top in list(source.each_top_cell()):
                source.scale_and_snap(source.cell(top), 1, numerator // divisor, denominator // divisor)
            source.dbu = layout.dbu
        for cell in source.each_cell():
            if layout.has_cell(cell.name):
                fill_cell(layout, source, cell.name)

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
