import argparse
import json
import os
import re
import sys

# TARGETS
# The engine's floorplan is sized to 58% from the synthesized cells, the scan
# swap and the estimated taps. Rounding the width to four sites and the tap
# estimate move that by under 0.2%, so the plan is held within 0.5%.
# Placement then adds cells that the netlist does not have. On the engine
# with two filter units these took the core from 57.9% to 60.5%: buffering in
# timed global placement 1.5%, port buffers 0.4%, tie cells 0.2% and repair
# 0.4%. The placed design is held from 57% to 61%, and a larger growth means
# that repair is buying area for timing.
UTILIZATION = 0.58
UTILIZATION_BELOW = 0.01
UTILIZATION_ABOVE = 0.03
FLOORPLAN_UTILIZATION_TOLERANCE = 0.005
SLVT_LIMIT = 0.28
SCAN_CHAINS = 8
SCAN_BALANCE = 0.02
TOP_LAYER = {"dbf_engine": "M6", "dbf_cluster": "M7"}
POWER_ONLY_LAYERS = ("M8", "M9")
NORTH_BAND = 8.0
ENGINE_CHANNEL_MAX = 12.0
COLLAR_CHANNEL = 12.0
SRAM_PIN_CHANNEL = 10.0
ASPECT_RATIO = 3.0
ASPECT_TOLERANCE = 0.01
GRID = 0.002


class Unreadable(Exception):
    pass


# A miss whose key stands in the pending list is printed as pending and not
# counted. A listed key whose item passes is a miss, so that the row goes.
class Report:
    def __init__(self, pending=()):
        self.misses = 0
        self.pending = set(pending)

    def check(self, name, passed, detail, key=None):
        if key in self.pending and not passed:
            print("PENDING %s: %s; listed as %s" % (name, detail, key))
            return
        if key in self.pending:
            passed = False
            detail += "; listed as %s, which nothing misses: remove the row" % key
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.misses += 1


# The pending list's keys: the first word of each line that is not blank or a
# comment.
def read_pending_keys(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable("pending list: %s" % error)
    return {line.split()[0] for line in lines if line.strip() and not line.lstrip().startswith("#")}


def read_settings(path):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable("settings %s: %s" % (path, error))
    for line in lines:
        match = re.match(r"set (\w+)\s+(.*?)\s*(;#.*)?$", line)
        if not match or match.group(2).startswith("["):
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise Unreadable("setting %s is missing" % name)
    try:
        return kind(settings[name])
    except ValueError:
        raise Unreadable("setting %s is not a %s: %s" % (name, kind.__name__, settings[name]))


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable("LEF %s: %s" % (path, error))
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                classes[name] = kind.group(1) if kind else ""
    return sizes, classes


def section(text, name):
    start = re.search(r"\n%s \d+ ;" % name, text)
    end = text.find("\nEND %s" % name)
    if not start or end < 0:
        raise Unreadable("DEF has no %s section" % name)
    return text[start.end():end]


def read_def(path, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable("DEF %s: %s" % (path, error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable("DEF %s has no units or die area" % path)
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "components": {}, "pins": {}, "rows": []}

    for line in re.findall(r"\nROW .*? ;", text):
        words = line.split()
        site = sizes.get(words[2])
        if site is None:
            raise Unreadable("unknown site " + words[2])
        x, y = int(words[3]) / scale, int(words[4]) / scale
        count = int(words[7]) if words[6] == "DO" else 1
        design["rows"].append((x, y, x + count * site[0], y + site[1]))

    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            raise Unreadable("component %s is not placed" % name)
        if master not in sizes:
            raise Unreadable("no LEF size for %s" % master)
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        design["components"][name] = {"master": master, "orient": place.group(4), "box": (x, y, x + width, y + height)}

    for entry in section(text, "PINS").split(";\n"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            raise Unreadable("pin %s has no layer or place" % match.group(1))
        use = re.search(r"\+ USE (\S+)", entry)
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        shape = [int(value) / scale for value in layer.groups()[1:]]
        design["pins"][match.group(1)] = {"layer": layer.group(1), "x": x, "y": y,
                                          "box": (x + shape[0], y + shape[1], x + shape[2], y + shape[3]),
                                          "use": use.group(1) if use else "SIGNAL"}

    nets = {}
    pin_nets = {}
    wires = set()
    for entry in section(text, "NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        members = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        nets[match.group(1)] = members
        for instance, pin in members:
            pin_nets[(instance, pin)] = match.group(1)
        wires.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    design["nets"] = nets
    design["pin_nets"] = pin_nets
    design["signal_layers"] = wires
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "SPECIALNETS")))
    return design


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    if not match:
        raise Unreadable("layer name " + layer)
    return int(match.group(1))


def on_edge(pin, die):
    box = pin["box"]
    if abs(box[3] - die[3]) < GRID:
        return "north"
    if abs(box[1] - die[1]) < GRID:
        return "south"
    if abs(box[0] - die[0]) < GRID:
        return "west"
    if abs(box[2] - die[2]) < GRID:
        return "east"
    return "inside"


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name.split("[")[0] + ("[" if "[" in name else ""))
               or re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def overlap(a, b):
    return a[0] < b[2] - GRID and b[0] < a[2] - GRID and a[1] < b[3] - GRID and b[1] < a[3] - GRID


def check_common(report, level, settings, design, classes):
    die = design["die"]
    top = TOP_LAYER[level]

    # ROUTING LAYERS
    report.check("top routing layer setting", setting(settings, "max_routing_layer") == top,
                 "max_routing_layer %s, target %s" % (settings.get("max_routing_layer"), top))
    report.check("top clock layer setting", layer_number(setting(settings, "max_clock_layer")) <= layer_number(top),
                 "max_clock_layer %s" % settings.get("max_clock_layer"))
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] == "SIGNAL" and layer_number(pin["layer"]) > layer_number(top)]
    report.check("signal pin layers", not high_pins, "%d pins above %s %s" % (len(high_pins), top, high_pins[:3]))
    high_wires = [layer for layer in design["signal_layers"] if layer_number(layer) > layer_number(top)]
    report.check("signal wire layers", not high_wires, "signal wires on %s" % (sorted(design["signal_layers"]) or "no layer yet"))
    if level == "dbf_engine":
        high_power = [layer for layer in design["special_layers"] if layer_number(layer) > layer_number(top)]
        report.check("supply layers", not high_power, "supply wires on %s" % sorted(design["special_layers"]))
    else:
        report.check("power-only layers carry supply", all(layer in design["special_layers"] for layer in POWER_ONLY_LAYERS),
                     "supply wires on %s" % sorted(design["special_layers"]))

    # VT MIX
    # Logic cells of this level alone, taps left out.
    logic = [part["master"] for part in design["components"].values() if classes.get(part["master"]) == "CORE"]
    slvt = [master for master in logic if master.endswith("_ASAP7_75t_SL")]
    if not logic:
        raise Unreadable("DEF has no logic cells")
    report.check("SLVT share", len(slvt) <= SLVT_LIMIT * len(logic),
                 "%.2f%% (%d of %d cells), at most %.0f%%" % (100.0 * len(slvt) / len(logic), len(slvt), len(logic), 100 * SLVT_LIMIT))

    # PLACEMENT
    outside = [name for name, part in design["components"].items()
               if part["box"][0] < die[0] - GRID or part["box"][1] < die[1] - GRID
               or part["box"][2] > die[2] + GRID or part["box"][3] > die[3] + GRID]
    report.check("cells inside the die", not outside, "%d outside %s" % (len(outside), outside[:3]))


def utilization(design, classes):
    rows = design["rows"]
    if not rows:
        raise Unreadable("DEF has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    area = 0.0
    for part in design["components"].values():
        if classes.get(part["master"], "").startswith("CORE SPACER"):
            continue
        box = part["box"]
        area += (box[2] - box[0]) * (box[3] - box[1])
    return area / ((core[2] - core[0]) * (core[3] - core[1])), core


def check_keepouts(report, design, macros, halo_x, halo_y, label="macro"):
    halos = [(part["box"][0] - halo_x, part["box"][1] - halo_y, part["box"][2] + halo_x, part["box"][3] + halo_y)
             for part in macros.values()]
    intruders = [name for name, part in design["components"].items()
                 if name not in macros and any(overlap(part["box"], halo) for halo in halos)]
    report.check("%s keep-outs" % label, not intruders, "%d cells in macro halos %s" % (len(intruders), intruders[:3]))
    names = sorted(macros)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(macros[a]["box"], macros[b]["box"])]
    report.check("%s overlaps" % label, not clashes, "%d overlapping pairs" % len(clashes))


def check_pin_sides(report, design, groups, die):
    for side, patterns in groups:
        wrong = [name for name, pin in design["pins"].items()
                 if pin["use"] == "SIGNAL" and matches(name, patterns) and on_edge(pin, die) != side]
        found = [name for name, pin in design["pins"].items() if matches(name, patterns)]
        report.check("pins %s on the %s edge" % (" ".join(patterns), side), found and not wrong,
                     "%d pins, %d elsewhere %s" % (len(found), len(wrong), wrong[:3]))


def check_engine(report, settings, design, classes, floorplan_report, placed_design):
    die = design["die"]
    value, core = utilization(placed_design, classes)
    report.check("utilization target setting", abs(setting(settings, "target_utilization", float) - UTILIZATION) < 1e-9,
                 "target_utilization %s" % settings.get("target_utilization"))
    planned = re.search(r"utilization\s+([\d.]+)", floorplan_report)
    if not planned:
        raise Unreadable("floorplan report has no utilization line")
    report.check("floorplan utilization", abs(float(planned.group(1)) - UTILIZATION) <= FLOORPLAN_UTILIZATION_TOLERANCE,
                 "%.2f%% planned, target %.0f%% +-%.1f" % (100 * float(planned.group(1)), 100 * UTILIZATION,
                                                          100 * FLOORPLAN_UTILIZATION_TOLERANCE))
    report.check("placed utilization", UTILIZATION - UTILIZATION_BELOW <= value <= UTILIZATION + UTILIZATION_ABOVE,
                 "%.2f%% placed, allowed %.0f%% to %.0f%%" % (100 * value, 100 * (UTILIZATION - UTILIZATION_BELOW),
                                                            100 * (UTILIZATION + UTILIZATION_ABOVE)))
    if placed_design is not design:
        print("NOTE utilization of the layout checked: %.2f%%; the target is held on the placed engine before the"
              " clock tree" % (100 * utilization(design, classes)[0]))

    master = setting(settings, "macro_master")
    pattern = setting(settings, "bank_pattern")
    macros = {name: part for name, part in design["components"].items() if part["master"] == master}
    report.check("macro count", len(macros) == 16, "%d %s" % (len(macros), master))
    check_keepouts(report, design, macros, setting(settings, "macro_halo_x", float), setting(settings, "macro_halo_y", float))

    # MACRO COLUMNS
    middle = (die[0] + die[2]) / 2
    wrong_orient = [name for name, part in macros.items()
                    if (part["box"][2] <= middle and part["orient"] != "FN") or (part["box"][0] >= middle and part["orient"] != "N")]
    report.check("macro orientation", not wrong_orient, "west MY (FN), east R0 (N); %d wrong %s" % (len(wrong_orient), wrong_orient[:3]))
    columns = sorted({round(part["box"][0], 3) for part in macros.values()})
    report.check("macro columns", len(columns) == 4, "columns at x %s" % columns)
    if len(columns) == 4:
        width = min(part["box"][2] - part["box"][0] for part in macros.values())
        west = columns[1] - (columns[0] + width)
        east = columns[3] - (columns[2] + width)
        report.check("collar channels", abs(west - COLLAR_CHANNEL) < GRID and abs(east - COLLAR_CHANNEL) < GRID,
                     "west %.3f um, east %.3f um, target %.1f" % (west, east, COLLAR_CHANNEL))
    split = []
    for name, part in macros.items():
        match = re.search(pattern, name)
        if not match:
            split.append(name)
            continue
        partner = [other for other, piece in macros.items()
                   if other != name and re.search(pattern, other) and re.search(pattern, other).group(1) == match.group(1)]
        if len(partner) != 1 or abs(macros[partner[0]]["box"][0] - part["box"][0]) > GRID:
            split.append(name)
    report.check("banks stacked in one column", not split, "%d halves apart %s" % (len(split), split[:3]))

    # PINS
    check_pin_sides(report, design, [("north", ["pix_*"]), ("south", ["wb_*", "ar_*", "bist_*", "cfg_*", "sts_*"]),
                                     ("west", ["scan_in*"]), ("east", ["scan_out*"]),
                                     ("south", ["clk", "rst", "scan_en", "test_mode"])], die)
    span = setting(settings, "centre_span", float)
    off_centre = [name for name in ("clk", "rst", "scan_en", "test_mode")
                  if name in design["pins"] and abs(design["pins"][name]["x"] - middle) > span / 2 + GRID]
    report.check("clock and reset at the south centre", not off_centre, "%s outside %.1f um of the centre" % (off_centre, span))


def check_cluster(report, settings, design, classes):
    die = design["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    report.check("die aspect ratio", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                 "%.3f, target %.1f" % (ratio, ASPECT_RATIO))
    engines = {name: part for name, part in design["components"].items() if part["master"] == "dbf_engine"}
    names = ["u_engine%d" % e for e in range(4)]
    report.check("engine instances", sorted(engines) == names, "%s" % sorted(engines))
    if sorted(engines) != names:
        return
    boxes = [engines[name]["box"] for name in names]
    report.check("engines in a row", max(b[1] for b in boxes) - min(b[1] for b in boxes) < GRID
                 and all(boxes[e][0] < boxes[e + 1][0] for e in range(3)), "lower edges %s" % [b[1] for b in boxes])
    channels = [boxes[e + 1][0] - boxes[e][2] for e in range(3)]
    report.check("engine channels", all(0 <= c <= ENGINE_CHANNEL_MAX + GRID for c in channels),
                 "%s um, at most %.0f" % (["%.3f" % c for c in channels], ENGINE_CHANNEL_MAX))
    band = die[3] - max(b[3] for b in boxes)
    report.check("north band", band >= NORTH_BAND - GRID and setting(settings, "band_north", float) >= NORTH_BAND,
                 "%.3f um above the engines, at least %.0f" % (band, NORTH_BAND))
    band_cells = [name for name, part in design["components"].items()
                  if part["box"][1] >= max(b[3] for b in boxes) - GRID and classes.get(part["master"], "").startswith("CORE")
                  and not classes[part["master"]].startswith("CORE WELLTAP")]
    report.check("north band holds the pix buffers", len(band_cells) > 0, "%d cells in the band" % len(band_cells))
    halo = setting(settings, "engine_halo", float)
    check_keepouts(report, design, engines, halo, halo, "engine")

    # SRAM PAIRS
    sram = setting(settings, "sram_master")
    srams = {name: part for name, part in design["components"].items() if part["master"] == sram}
    report.check("SRAM count", len(srams) == 16, "%d %s" % (len(srams), sram))
    check_keepouts(report, design, srams, setting(settings, "sram_halo_x", float), setting(settings, "sram_halo_y", float), "SRAM")
    under = [name for name, part in srams.items() if part["box"][3] > min(b[1] for b in boxes) + GRID]
    report.check("SRAMs in the spine", not under, "%d above the engines' lower edge" % len(under))
    ordered = sorted(srams.values(), key=lambda part: part["box"][0])
    pairs_ok = len(ordered) == 16
    gaps = []
    for index in range(0, len(ordered) - 1, 2):
        left, right = ordered[index], ordered[index + 1]
        if abs(left["box"][2] - right["box"][0]) > GRID or left["orient"] != "N" or right["orient"] != "FN":
            pairs_ok = False
    for index in range(1, len(ordered) - 1, 2):
        gaps.append(ordered[index + 1]["box"][0] - ordered[index]["box"][2])
    edge_room = [ordered[0]["box"][0] - die[0], die[2] - ordered[-1]["box"][2]] if ordered else []
    report.check("SRAMs back to back", pairs_ok, "pairs abut with pins outward (R0 then MY)")
    report.check("SRAM pin channels", gaps and min(gaps + edge_room) >= 2 * SRAM_PIN_CHANNEL - GRID,
                 "least gap between pairs %.3f um, two channels of %.0f" % (min(gaps + edge_room) if gaps else 0, SRAM_PIN_CHANNEL))

    # ARBITER
    pattern = re.compile(setting(settings, "arbiter_registers"))
    arbiter = [part for name, part in design["components"].items() if pattern.search(name.replace("\\", ""))]
    if len(ordered) == 16 and arbiter:
        low, high = ordered[7]["box"][2] + SRAM_PIN_CHANNEL, ordered[8]["box"][0] - SRAM_PIN_CHANNEL
        astray = [part for part in arbiter if part["box"][0] < low - GRID or part["box"][2] > high + GRID]
        report.check("arbiter registers between pairs 3 and 4", not astray,
                     "%d of %d outside x %.1f to %.1f um" % (len(astray), len(arbiter), low, high),
                     key="arbiter_registers_dbf_cluster")
    else:
        report.check("arbiter registers between pairs 3 and 4", False, "%d registers, %d SRAMs" % (len(arbiter), len(ordered)))

    # PINS
    for e, box in enumerate(boxes):
        for side, prefix in (("north", "pix%d_" % e), ("south", "wb%d_" % e)):
            pins = [pin for name, pin in design["pins"].items() if name.startswith(prefix)]
            wrong = [pin for pin in pins if on_edge(pin, die) != side or not box[0] - GRID <= pin["x"] <= box[2] + GRID]
            report.check("pins %s* over engine %d" % (prefix, e), pins and not wrong,
                         "%d pins, %d elsewhere" % (len(pins), len(wrong)))
    check_pin_sides(report, design, [("west", ["h*", "tck", "trst_n", "tms", "tdi", "tdo", "test_mode", "scan_en",
                                               "scan_in*", "scan_out*"]), ("south", ["clk", "rst_n"])], die)


def check_chains(report, level, settings, design, chains, engine_chains):
    pin_nets = design["pin_nets"]
    components = design["components"]
    report.check("chain count", len(chains["chains"]) == SCAN_CHAINS, "%d chains" % len(chains["chains"]))
    lengths = [chain["flops"] for chain in chains["chains"]]
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check("chain balance", spread <= SCAN_BALANCE, "%d to %d flops, %.2f%%, at most %.0f%%" %
                     (min(lengths), max(lengths), 100 * spread, 100 * SCAN_BALANCE))

    def net_of(instance, pin):
        return pin_nets.get((instance, pin))

    # Repair puts buffers and inverter pairs on chain and enable nets: look
    # through them, and count the inversions.
    stage_of = {}
    for (instance, pin), net in pin_nets.items():
        if pin == "Y" and instance in components:
            master = components[instance]["master"]
            if re.match(r"(BUF|HB)", master):
                stage_of[net] = (instance, 0)
            elif re.match(r"(CK)?INV", master):
                stage_of[net] = (instance, 1)

    def source(net):
        parity = 0
        for _ in range(64):
            if net not in stage_of:
                return net, parity
            instance, inverts = stage_of[net]
            parity ^= inverts
            net = net_of(instance, "A")
        return None, parity

    def joined(sink, driver):
        net = net_of(*sink)
        if net is None or net_of(*driver) is None:
            return False
        return source(net) == source(net_of(*driver))

    def output_pin(name):
        master = components[name]["master"]
        if master.startswith("AND"):
            return "Y"
        return "Q" if master.startswith("DLL") or master.startswith("DHL") else "QN"

    # A chain end is latched when its last cells are a lockup latch, or a
    # latch and then the AND gate that passes it only while scan_en is high.
    def latched_end(kinds):
        if kinds[-1:] == ["latch"]:
            return True
        return kinds[-2:] == ["latch", "gate"]

    broken = []
    flops = []
    crossings = 0
    unlatched = []
    ungated = []
    for chain in chains["chains"]:
        driver = ("PIN", chain["scan_in"])
        kinds = ["port"]
        previous_clock = None
        for segment in chain["segments"]:
            if segment["kind"] == "partition":
                crossings += 1
                if not latched_end(kinds):
                    unlatched.append("%s into %s" % (chain["name"], segment["instance"]))
                sink = (segment["instance"], "scan_in[%d]" % segment["chain"])
                if not joined(sink, driver):
                    broken.append("%s at %s" % (chain["name"], sink))
                inner = engine_chains["chains"][segment["chain"]] if engine_chains else None
                inner_kinds = [cell[1] for cell in inner["segments"][-1]["cells"]] if inner else ["partition"]
                if not latched_end(inner_kinds) or inner["flops"] != segment["flops"]:
                    unlatched.append("%s out of %s" % (chain["name"], segment["instance"]))
                driver = (segment["instance"], "scan_out[%d]" % segment["chain"])
                kinds.extend(inner_kinds[-2:])
                previous_clock = None
                continue
            for name, kind, clock in segment["cells"]:
                name = name.replace("\\", "")
                key = next((candidate for candidate in (name, name.replace("[", "\\[").replace("]", "\\]"))
                            if candidate in components), None)
                if key is None:
                    broken.append("%s: no cell %s" % (chain["name"], name))
                    continue
                pin = {"latch": "D", "gate": "A"}.get(kind, "SI")
                if not joined((key, pin), driver):
                    broken.append("%s at %s/%s" % (chain["name"], key, pin))
                if kind == "gate" and not joined((key, "B"), ("PIN", "scan_en")):
                    ungated.append("%s at %s" % (chain["name"], key))
                if kind == "flop":
                    flops.append(key)
                if kind == "flop" and kinds[-1] == "flop" and previous_clock not in (None, clock):
                    unlatched.append("%s between %s and %s" % (chain["name"], previous_clock, clock))
                driver = (key, output_pin(key))
                kinds.append(kind)
                previous_clock = clock
        if level == "dbf_engine" and not latched_end(kinds):
            unlatched.append("%s does not end in a latch" % chain["name"])
        if kinds[-1] != "gate":
            ungated.append("%s does not end in a gate" % chain["name"])
        if not joined(("PIN", chain["scan_out"]), driver):
            broken.append("%s at %s" % (chain["name"], chain["scan_out"]))
    report.check("chain connections", not broken, "%d breaks %s" % (len(broken), broken[:3]))
    excluded = [pattern for pattern in setting(settings, "scan_exclude").split() if pattern]
    kept_out = [name for name in flops if any(re.search(pattern, name) for pattern in excluded)]
    report.check("excluded flops off the chains", not kept_out, "%d on chains %s, patterns %s" % (len(kept_out), kept_out[:3], excluded))
    chained = set(flops)
    unchained = [name for name, part in components.items() if re.match(r"(DFF|SDF)", part["master"])
                 and name not in chained and not any(re.search(pattern, name) for pattern in excluded)]
    report.check("every other flop on a chain", not unchained, "%d flops off the chains %s" % (len(unchained), unchained[:3]))
    gates = [name for name, part in components.items() if part["master"].startswith("ICG")]
    unenabled = [name for name in flops + gates if not joined((name, "SE"), ("PIN", "scan_en"))]
    report.check("scan enable", flops and not unenabled, "%d flops and %d clock gates, %d not on scan_en %s" %
                 (len(flops), len(gates), len(unenabled), unenabled[:3]))
    if level == "dbf_cluster":
        report.check("partition crossings", crossings == 4 * SCAN_CHAINS, "%d crossings into engines" % crossings)
    report.check("lockup latches", not unlatched, "%d crossings without a latch %s" % (len(unlatched), unlatched[:3]))
    report.check("chain end gates", not ungated, "%d chain ends not gated by scan_en %s" % (len(ungated), ungated[:3]))


# Exits 1 on any miss, and 2 when a file, section or setting cannot be read.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--build", default="build")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--chains")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--pending")
    arguments = parser.parse_args()

    level_dir = os.path.join(arguments.build, arguments.level)
    try:
        report = Report(read_pending_keys(arguments.pending) if arguments.pending else ())
    except Unreadable as error:
        print("FAIL unreadable: %s" % error)
        return 2
    try:
        settings = read_settings(os.path.join(arguments.flow, "settings_%s.tcl" % arguments.level))
        lefs = [os.path.join(arguments.platform, "lef", name) for name in
                ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeram_256x128.lef"]]
        if arguments.level == "dbf_cluster":
            lefs.append(os.path.join(arguments.build, "dbf_engine", "dbf_engine.lef"))
        sizes, classes = read_lef_sizes(lefs)
        for lef in lefs[:2]:
            for site, width, height in re.findall(r"\nSITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
                sizes[site] = (float(width), float(height))
        design = read_def(arguments.def_file or os.path.join(level_dir, "6_detail_place.def"), sizes)
        chains = json.load(open(arguments.chains or os.path.join(level_dir, "scan_chains.json")))
        engine_chains = None
        if arguments.level == "dbf_cluster":
            engine_chains = json.load(open(os.path.join(arguments.build, "dbf_engine", "scan_chains.json")))

        check_common(report, arguments.level, settings, design, classes)
        if arguments.level == "dbf_engine":
            floorplan_report = open(os.path.join(level_dir, "reports", "floorplan.rpt")).read()
            placed_path = os.path.join(level_dir, "6_detail_place.def")
            placed_design = design
            if arguments.def_file and os.path.abspath(arguments.def_file) != os.path.abspath(placed_path):
                placed_design = read_def(placed_path, sizes)
            check_engine(report, settings, design, classes, floorplan_report, placed_design)
        else:
            check_cluster(report, settings, design, classes)
        check_chains(report, arguments.level, settings, design, chains, engine_chains)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL unreadable: %s" % error)
        return 2
    print("%s: %d misses" % (arguments.level, report.misses))
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
