import argparse
import math
import re
import sys
from collections import Counter


class Unreadable(Exception):
    pass


def read_masters(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable("netlist %s: %s" % (path, error))
    masters = Counter()
    for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M):
        if master != "module":
            masters[master] += 1
    if not masters:
        raise Unreadable("netlist %s has no instances" % path)
    return masters


# STREAM
# The GDS must hold the level as its only top cell, define every cell that
# it places and give it a layout, and place each master of the netlist as
# often as the netlist does. The kit ships its macros as abstracts alone, so
# they may stay undefined.
def check_gds(arguments, problems):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise Unreadable("GDS %s: %s" % (arguments.gds, error))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        problems.append("top cells %s, expected %s alone" % (", ".join(tops) or "none", arguments.top))
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    abstract = []
    for cell in layout.each_cell():
        if not (cell.is_ghost_cell() or cell.is_empty()):
            continue
        if allowed and allowed.match(cell.name):
            abstract.append(cell.name)
        elif cell.is_ghost_cell():
            problems.append("cell %s is placed but not defined" % cell.name)
        else:
            problems.append("cell %s has no layout" % cell.name)

    # Each cell that a library GDS also holds must hold the same shapes, so
    # that no merge has drawn a cell twice or left part of it out.
    for path in arguments.library:
        library = db.Layout()
        try:
            library.read(path)
        except RuntimeError as error:
            raise Unreadable("library GDS %s: %s" % (path, error))
        for cell in library.each_cell():
            ours = layout.cell(cell.name)
            if ours is None:
                continue
            expected = sum(cell.shapes(index).size() for index in library.layer_indexes())
            found = sum(ours.shapes(index).size() for index in layout.layer_indexes())
            if found != expected:
                problems.append("cell %s holds %d shapes, its library %d" % (cell.name, found, expected))

    masters = read_masters(arguments.netlist)
    placed = Counter()
    top = layout.cell(arguments.top)
    if top is not None:
        for instance in top.each_inst():
            placed[instance.cell.name] += instance.size()
    for master, count in sorted(masters.items()):
        if layout.cell(master) is None:
            problems.append("netlist master %s is no cell of the GDS" % master)
        elif placed[master] != count:
            problems.append("%s is placed %d times, the netlist has %d" % (master, placed[master], count))
    print("%s: top %s, %d cells, %d masters of the netlist placed %d times, without layout in the kit: %s" %
          (arguments.gds, arguments.top, layout.cells(), len(masters), sum(masters.values()), " ".join(abstract) or "none"))


# TIMER
# The session's report must be whole, every reading free of messages, every
# loaded net annotated and the level timed through its partitions' views.
NUMBER = r"(-?[0-9.]+(?:e[+-]?[0-9]+)?|inf|-inf|INF|-INF)"


def check_timing(path, problems):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable("timing report %s: %s" % (path, error))
    if not lines or lines[-1] != "end":
        raise Unreadable("timing report %s: the session did not finish" % path)
    values = {}
    for line in lines[:-1]:
        key, _, value = line.partition(" ")
        if key in ("message", "unannotated", "pin_without_timing"):
            continue
        if key == "messages":
            reading, count = value.split()
            values["messages " + reading] = int(count)
        elif key in values:
            values[key] = values[key] + " " + value
        else:
            values[key] = value
    for line in lines:
        if line.startswith(("message ", "unannotated ", "pin_without_timing ")):
            problems.append("%s: %s" % (path, line))
    partition = "partition_lef_pins" in values
    readings = ["netlist", "link", "spef", "sdc"] + (["lef", "liberty"] if partition else [])
    for reading in readings:
        count = values.get("messages " + reading)
        if count is None:
            raise Unreadable("timing report %s: no reading of %s" % (path, reading))
        if count:
            problems.append("%s: %d messages reading the %s" % (path, count, reading))
    required = ["level", "corner", "mode", "instances", "unannotated_drivers", "loadless_drivers", "setup_slack", "hold_slack"]
    if partition:
        required += ["partition_lib_cells", "partition_pins_without_timing", "partition_instances",
                     "partition_instances_without_timing", "partition_inputs_setup_paths", "partition_outputs_setup_paths"]
    for key in required:
        if key not in values:
            raise Unreadable("timing report %s: no %s line" % (path, key))
    if int(values["unannotated_drivers"]):
        problems.append("%s: %s loaded drivers without parasitics" % (path, values["unannotated_drivers"]))
    for key in ("setup_slack", "hold_slack"):
        if not re.fullmatch(NUMBER, values[key]) or not math.isfinite(float(values[key])) or abs(float(values[key])) > 1e6:
            problems.append("%s: %s %s is no timed path" % (path, key, values[key]))
    if partition:
        if int(values["partition_lib_cells"]) != 1:
            problems.append("%s: %s timing cells of the partition, expected 1" % (path, values["partition_lib_cells"]))
        if int(values["partition_instances"]) == 0:
            problems.append("%s: no instance of the partition" % path)
        for key in ("partition_pins_without_timing", "partition_instances_without_timing"):
            if int(values[key]):
                problems.append("%s: %s %s" % (path, key, values[key]))
        for key in ("partition_inputs", "partition_outputs"):
            if int(values[key + "_setup_paths"]) == 0:
                problems.append("%s: no timed path through the %s" % (path, key.replace("_", " ")))
    print("%s: %s at %s in %s, %s instances, setup %s ps, hold %s ps, %s drivers without a load left unannotated" %
          (path, values["level"], values["corner"], values["mode"], values["instances"], values["setup_slack"],
           values["hold_slack"], values["loadless_drivers"]))


# Exits 1 when a view does not read back, 2 when a report cannot be read.
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--netlist", required=True)
    gds.add_argument("--allow-empty", default="")
    gds.add_argument("--library", action="append", default=[], help="a GDS whose cells must match")
    timing = commands.add_parser("timing")
    timing.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    problems = []
    try:
        if arguments.command == "gds":
            check_gds(arguments, problems)
        else:
            for report in arguments.reports:
                check_timing(report, problems)
    except (Unreadable, ValueError, KeyError) as error:
        print("FAIL unreadable: %s" % error)
        return 2

    for problem in problems[:20]:
        print("FAIL read-back: %s" % problem)
    if problems:
        print("FAIL read-back: %d problems" % len(problems))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
