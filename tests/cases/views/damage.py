import argparse
import re
import sys


def damage_gds(source, target, pin):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    names = sorted(cell.name for cell in layout.each_cell()
                   if "_ASAP7_75t_" in cell.name and not cell.is_empty() and cell.parent_cells())
    if not names:
        return "no standard cell with layout"
    layout.cell(names[0]).clear()
    layout.write(target)
    print("cell %s emptied" % names[0])
    return None


def double_gds(source, target, pin):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    names = sorted(cell.name for cell in layout.each_cell()
                   if "_ASAP7_75t_" in cell.name and not cell.is_empty() and cell.parent_cells())
    if not names:
        return "no standard cell with layout"
    cell = layout.cell(names[0])
    for index in layout.layer_indexes():
        cell.shapes(index).insert(cell.shapes(index).dup())
    layout.write(target)
    print("cell %s drawn twice" % names[0])
    return None


def damage_lef(source, target, pin):
    text = open(source).read()
    pattern = re.compile(r"^\s*PIN %s\n.*?^\s*END %s\n" % (re.escape(pin), re.escape(pin)), re.M | re.S)
    damaged, count = pattern.subn("", text, count=1)
    if count != 1:
        return "no pin %s" % pin
    open(target, "w").write(damaged)
    print("pin %s removed" % pin)
    return None


def damage_lib(source, target, pin):
    text = open(source).read()
    pattern = re.compile(r'pin\(\s*"?%s"?\s*\)' % re.escape(pin))
    damaged, count = pattern.subn('pin("%s_renamed")' % pin, text, count=1)
    if count != 1:
        return "no pin %s" % pin
    open(target, "w").write(damaged)
    print("pin %s renamed" % pin)
    return None


# The net of the first parasitic entry gets another name in the name map.
def damage_spef(source, target, pin):
    lines = open(source).read().split("\n")
    first = next((line.split()[1] for line in lines if line.startswith("*D_NET ")), None)
    if first is None:
        return "no *D_NET entry"
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 2 and fields[0] == first:
            lines[index] = "%s %s_renamed" % (first, fields[1])
            open(target, "w").write("\n".join(lines))
            print("net %s renamed" % fields[1])
            return None
    return "no name map entry for %s" % first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=["gds", "double", "lef", "lib", "spef"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="pix_valid")
    arguments = parser.parse_args()
    damage = {"gds": damage_gds, "double": double_gds, "lef": damage_lef, "lib": damage_lib, "spef": damage_spef}[arguments.view]
    problem = damage(arguments.source, arguments.target, arguments.pin)
    if problem:
        print("no damage made: %s" % problem)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
