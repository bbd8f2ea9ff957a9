import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import check_floorplan as floorplan  # noqa: E402

SKEW_LIMIT_PS = {"dbf_engine": 60.0, "dbf_cluster": 120.0}
CORE_CLOCK = "clk"
HOLD_BUFFER_LIMIT = 0.07
HOLD_BUFFER_PATTERN = r"^hold\d"
ENGINES = 4
EDGE_NAMES = {"rise": "rising-edge", "fall": "falling-edge"}

# A clock net that still drives more pins than this has no tree under it.
# The tree builder's leaves drive a few dozen.
TREE_FANOUT = 64

Unreadable = floorplan.Unreadable


def read_layout(level, def_path, platform, build):
    lefs = [os.path.join(platform, "lef", name) for name in
            ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeram_256x128.lef"]]
    if level == "dbf_cluster":
        lefs.append(os.path.join(build, "dbf_engine", "dbf_engine.lef"))
    sizes, classes = floorplan.read_lef_sizes(lefs)
    for lef in lefs[:2]:
        for site, width, height in re.findall(r"\nSITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
            sizes[site] = (float(width), float(height))
    return floorplan.read_def(def_path, sizes), classes


# Standard cells but taps, fill and decaps, and the hold buffers among them.
def cell_areas(design, classes):
    cells = 0.0
    hold = 0.0
    count = 0
    for name, part in design["components"].items():
        kind = classes.get(part["master"], "")
        if not kind.startswith("CORE") or kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
            continue
        box = part["box"]
        area = (box[2] - box[0]) * (box[3] - box[1])
        cells += area
        if re.search(HOLD_BUFFER_PATTERN, name.replace("\\", "")):
            hold += area
            count += 1
    if cells == 0:
        raise Unreadable("no standard cells in the layout")
    return cells, hold, count


def read_arrivals(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable("arrival report %s: %s" % (path, error))
    widest = re.search(r"^widest_clock_net (\d+) (\S*)$", text, re.M)
    clocks = re.findall(r"^clock (\S+) (rise|fall) flops (\d+) earliest (\S+) latest (\S+) skew (\S+)$", text, re.M)
    parasitics = re.search(r"^parasitics (.+)$", text, re.M)
    if not widest or not parasitics:
        raise Unreadable("arrival report %s lacks its tree or parasitics lines" % path)
    routed = parasitics.group(1).startswith("spef ")
    if routed and not clocks:
        raise Unreadable("arrival report %s has routed parasitics but no clock lines" % path)
    if not routed and clocks:
        raise Unreadable("arrival report %s gives arrivals without routed parasitics" % path)
    return {"widest": (int(widest.group(1)), widest.group(2)), "parasitics": parasitics.group(1), "routed": routed,
            "clocks": [(name, edge, int(flops), float(skew)) for name, edge, flops, earliest, latest, skew in clocks]}


def check_tree(report, arrivals, label):
    fanout, net = arrivals["widest"]
    built = fanout <= TREE_FANOUT
    report.check("clock tree %s" % label, built, "widest clock net %s drives %d pins, at most %d with a tree" %
                 (net, fanout, TREE_FANOUT))
    return built


# The limits are the core clock's, held against the flops of each edge
# apart. hclk and tck are printed, each edge on its own line, because the
# TAP's falling-edge flops arrive half a period after its rising-edge ones.
# Skew is read only from the routed layout's extracted parasitics.
def check_skew(report, arrivals, limit, label):
    if not arrivals["routed"]:
        report.check("clock skew %s %s" % (label, CORE_CLOCK), False,
                     "no routed parasitics, so no skew figure (parasitics %s)" % arrivals["parasitics"])
        return
    found = False
    for name, edge, flops, skew in arrivals["clocks"]:
        if name != CORE_CLOCK:
            print("NOTE %s: clock %s %s skew %.1f ps over %d flops" % (label, name, EDGE_NAMES[edge], skew, flops))
            continue
        found = True
        report.check("clock skew %s %s%s" % (label, name, "" if edge == "rise" else " falling edge"), skew <= limit,
                     "%.1f ps over %d %s flops, at most %.0f (%s)" %
                     (skew, flops, EDGE_NAMES[edge], limit, arrivals["parasitics"]))
    if not found:
        raise Unreadable("no arrivals of clock %s" % CORE_CLOCK)


# Each engine's own skew, within the flat cluster.
def check_engine_skew(report, path):
    text = open(path).read()
    found = re.findall(r"^instance (\S+) clock %s (rise|fall) flops (\d+) earliest \S+ latest \S+ skew (\S+)$" % CORE_CLOCK,
                       text, re.M)
    rising = set(instance for instance, edge, flops, skew in found if edge == "rise")
    if len(rising) != ENGINES:
        raise Unreadable("flat timing report %s gives the skew of %d engines" % (path, len(rising)))
    for instance, edge, flops, skew in found:
        report.check("clock skew %s flat %s%s" % (instance, CORE_CLOCK, "" if edge == "rise" else " falling edge"),
                     float(skew) <= SKEW_LIMIT_PS["dbf_engine"],
                     "%s ps over %s %s flops, at most %.0f" % (skew, flops, EDGE_NAMES[edge], SKEW_LIMIT_PS["dbf_engine"]))


# The pending list's keys. A line is a key, a space and its reason; blank
# lines and comments are skipped.
def read_pending(path):
    keys = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable("pending list: %s" % error)
    for line in lines:
        if line.strip() and not line.lstrip().startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_flat(path):
    try:
        text = open(path).read()
        annotation = open(path + ".annotation").read()
    except OSError as error:
        raise Unreadable("flat timing report: %s" % error)
    slacks = re.findall(r"^(setup|hold)_wns (\S+) (\S+)$", text, re.M)
    unannotated = re.search(r"Found (\d+) unannotated drivers", annotation)
    if len(slacks) != 2 or "parasitics spef" not in text or not unannotated:
        raise Unreadable("flat timing report %s lacks its slack, parasitics or annotation lines" % path)
    return slacks, int(unannotated.group(1))


# Exits 1 on any miss, and 2 when a layout or report cannot be read.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(SKEW_LIMIT_PS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--placed-def", help="the engine before its clock tree; default BUILD/dbf_engine/6_detail_place.def")
    parser.add_argument("--engine-def")
    parser.add_argument("--engine-arrivals")
    parser.add_argument("--flat", action="append", default=[])
    parser.add_argument("--build", default="build")
    # A flat slack miss listed here as flat_slack_LEVEL is printed as pending
    # and not counted; a listed row with no such miss is a miss of its own.
    parser.add_argument("--pending")
    # Tighter limits for the negative run only.
    parser.add_argument("--skew-limit-ps", type=float)
    parser.add_argument("--hold-buffer-limit", type=float)
    parser.add_argument("--utilization", type=float)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    if arguments.skew_limit_ps is not None:
        SKEW_LIMIT_PS[arguments.level] = arguments.skew_limit_ps
    limit = HOLD_BUFFER_LIMIT if arguments.hold_buffer_limit is None else arguments.hold_buffer_limit
    target = floorplan.UTILIZATION if arguments.utilization is None else arguments.utilization

    report = floorplan.Report()
    try:
        design, classes = read_layout(arguments.level, arguments.def_file, arguments.platform, arguments.build)
        arrivals = read_arrivals(arguments.arrivals)
        cells, hold, count = cell_areas(design, classes)
        built = check_tree(report, arrivals, arguments.level)

        # UTILIZATION
        # The specification's figure sized the floorplan, so it is measured
        # where the floorplan is judged: on the placed engine, before the
        # tree, repair and hold buffers add their cells. The figure of the
        # layout given is printed beside it.
        if arguments.level == "dbf_engine":
            placed_def = arguments.placed_def or os.path.join(arguments.build, "dbf_engine", "6_detail_place.def")
            placed, placed_classes = read_layout("dbf_engine", placed_def, arguments.platform, arguments.build)
            value = floorplan.utilization(placed, placed_classes)[0]
            low = target - floorplan.UTILIZATION_BELOW
            high = target + floorplan.UTILIZATION_ABOVE
            report.check("engine utilization", low <= value <= high,
                         "%.2f%% placed before the tree (%s), target %.0f%%, allowed %.0f%% to %.0f%%" %
                         (100 * value, os.path.basename(placed_def), 100 * target, 100 * low, 100 * high))
            final = floorplan.utilization(design, classes)[0]
            print("NOTE engine utilization: %.2f%% in %s" % (100 * final, os.path.basename(arguments.def_file)))

        # HOLD BUFFERS
        # Without a tree no hold repair has run, so a zero would prove nothing.
        if built:
            report.check("hold buffers %s" % arguments.level, hold < limit * cells,
                         "%d buffers, %.1f of %.1f um2 (%.2f%%), under %.0f%%" %
                         (count, hold, cells, 100 * hold / cells, 100 * limit))
        else:
            report.check("hold buffers %s" % arguments.level, False, "no clock tree, so no hold repair to judge")

        # CLOCK SKEW
        # Within the engine from its own tree. Across the cluster only flat
        # timing sees the engines' registers, so the top's own figure is
        # printed and the limit is held against the flat report.
        if arguments.level == "dbf_engine":
            if built:
                check_skew(report, arrivals, SKEW_LIMIT_PS["dbf_engine"], "dbf_engine")
        else:
            engine, engine_classes = read_layout("dbf_engine", arguments.engine_def, arguments.platform, arguments.build)
            engine_cells, engine_hold, engine_count = cell_areas(engine, engine_classes)
            engine_built = check_tree(report, read_arrivals(arguments.engine_arrivals), "dbf_engine")
            total = cells + ENGINES * engine_cells
            total_hold = hold + ENGINES * engine_hold
            report.check("hold buffers cluster", built and engine_built and total_hold < limit * total,
                         "%d buffers, %.1f of %.1f um2 (%.2f%%), under %.0f%%%s" %
                         (count + ENGINES * engine_count, total_hold, total, 100 * total_hold / total, 100 * limit,
                          "" if built and engine_built else ", but a level has no clock tree"))
            for name, edge, flops, skew in arrivals["clocks"]:
                print("NOTE top alone: clock %s %s skew %.1f ps over %d flops" % (name, EDGE_NAMES[edge], skew, flops))
            if not arrivals["routed"]:
                print("NOTE top alone: no skew, as the top has no routed parasitics")
            if not arguments.flat:
                report.check("clock skew cluster", False, "no flat timing report given")
            flat_key = "flat_slack_%s" % arguments.level
            listed = flat_key in (read_pending(arguments.pending) if arguments.pending else set())
            pending_misses = 0
            for path in arguments.flat:
                if not os.path.exists(path):
                    report.check("flat timing", False, "no report %s, which waits for routed parasitics" % path)
                    continue
                flat = read_arrivals(path)
                check_skew(report, flat, SKEW_LIMIT_PS["dbf_cluster"], "cluster flat")
                check_engine_skew(report, path)
                slacks, unannotated = read_flat(path)
                report.check("flat parasitics %s" % slacks[0][1], unannotated == 0, "%d drivers without parasitics" % unannotated)
                for kind, corner, slack in slacks:
                    if float(slack) < 0.0 and listed:
                        print("PENDING flat %s %s: worst slack %s ps; listed as %s" % (kind, corner, slack, flat_key))
                        pending_misses += 1
                    else:
                        report.check("flat %s %s" % (kind, corner), float(slack) >= 0.0, "worst slack %s ps" % slack)
            if listed and arguments.flat and not pending_misses:
                report.check("flat pending row", False, "nothing misses under %s: remove the row" % flat_key)
    except (Unreadable, OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print("FAIL unreadable: %s" % error)
        return 2
    print("%s physical: %d misses" % (arguments.level, report.misses))
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
