import argparse
import re
import sys

from check_floorplan import Report, Unreadable

# A level counts as routed from the detailed route on.
ROUTED_STAGE = 9
NUMBER = r"-?[0-9.]+(?:e[+-]?[0-9]+)?"
UNCONSTRAINED = re.compile(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$")


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable("%s %s: %s" % (what, path, error))


def read_pending(path):
    keys = {}
    for line in read_lines(path, "pending list"):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        keys[key] = reason.strip()
    return keys


# MODE REPORTS
# Each session of the gate writes one report per mode, and the main mode's
# also holds the layout. Every line must be known, and the last one is end.
KEYS = {"level", "stage", "mode", "sdc_file", "sdc_error", "sdc_message", "sdc_notice", "parasitics", "parasitics_error",
        "setup", "hold", "unconstrained", "endpoint_slack", "unread_input", "placement_error", "placement_report", "macro", "macro_fault", "macros",
        "supply_fault", "supply_pins", "unrouted", "routed_nets", "end"}


def read_report(path):
    lines = read_lines(path, "gate report")
    if not lines or lines[-1] != "end":
        raise Unreadable("gate report %s: the session did not finish (no end line)" % path)
    report = {key: [] for key in KEYS}
    for number, line in enumerate(lines[:-1], 1):
        key, _, rest = line.partition(" ")
        if key not in KEYS or key == "end":
            raise Unreadable("gate report %s line %d: unparsed: %s" % (path, number, line))
        report[key].append(rest)
    for key in ("level", "stage", "mode", "sdc_file"):
        if len(report[key]) != 1:
            raise Unreadable("gate report %s: %d %s lines" % (path, len(report[key]), key))
        report[key] = report[key][0]
    if len(report["parasitics"]) + len(report["parasitics_error"]) != 1:
        raise Unreadable("gate report %s: no parasitics line" % path)
    slacks = []
    for kind in ("setup", "hold"):
        if not report[kind] and not report["parasitics_error"]:
            raise Unreadable("gate report %s: no %s slack" % (path, kind))
        for entry in report[kind]:
            match = re.fullmatch(r"(\S+) (%s)" % NUMBER, entry)
            if not match:
                raise Unreadable("gate report %s: unparsed %s slack: %s" % (path, kind, entry))
            slacks.append((kind, match.group(1), float(match.group(2))))
    report["slacks"] = slacks
    return report


def stage_number(stage):
    match = re.match(r"(\d+)_", stage)
    if not match:
        raise Unreadable("stage name %s has no number" % stage)
    return int(match.group(1))


# ROUTER DRC REPORT
# Each violation starts with a line of its type, and the lines that describe
# it are indented below.
def count_violations(path):
    count = 0
    types = {}
    for number, line in enumerate(read_lines(path, "router DRC report"), 1):
        if not line.strip():
            continue
        match = re.match(r"violation type: (.+)$", line)
        if match:
            count += 1
            kind = match.group(1).strip()
            types[kind] = types.get(kind, 0) + 1
        elif line[0] in " \t" and count:
            continue
        else:
            raise Unreadable("router DRC report %s line %d: unparsed: %s" % (path, number, line))
    return count, types


def judge_mode(verdict, report):
    mode = report["mode"]
    faults = report["sdc_error"] + report["sdc_message"]
    verdict.check("sdc/%s" % mode, not faults,
                  "%s read with no warning" % report["sdc_file"] if not faults
                  else "%s: %s" % (report["sdc_file"], "; ".join(faults[:10])))
    for notice in report["sdc_notice"]:
        print("NOTE sdc/%s: %s" % (mode, notice))

    lines = report["unconstrained"]
    if not lines:
        verdict.check("constrained/%s" % mode, True, "no unconstrained endpoint")
        return
    match = UNCONSTRAINED.match(lines[0])
    if not match:
        raise Unreadable("unconstrained endpoints of %s: unparsed: %s" % (mode, lines[0]))
    endpoints = [line.strip() for line in lines[1:]]
    if len(endpoints) != int(match.group(1)):
        raise Unreadable("unconstrained endpoints of %s: %s counted, %d listed" % (mode, match.group(1), len(endpoints)))
    slacks = dict(entry.split(" ", 1) for entry in report["endpoint_slack"])
    unread = set(report["unread_input"])
    stray = unread - set(endpoints)
    if stray:
        raise Unreadable("unconstrained endpoints of %s: unread inputs not listed: %s" % (mode, " ".join(sorted(stray))))
    bounded = []
    unconstrained = []
    for endpoint in endpoints:
        slack = slacks.get(endpoint, "unknown")
        if endpoint in unread:
            continue
        if slack.lower() == "inf":
            unconstrained.append(endpoint)
        elif re.fullmatch(NUMBER, slack):
            bounded.append(endpoint)
        else:
            raise Unreadable("unconstrained endpoints of %s: no slack for %s" % (mode, endpoint))
    if unconstrained:
        detail = "%d unconstrained endpoints: %s%s" % (
            len(unconstrained), " ".join(unconstrained[:10]), " ..." if len(unconstrained) > 10 else "")
    else:
        detail = "no unconstrained endpoint"
    if bounded:
        detail += "; timed by a path delay alone: %s" % " ".join(bounded)
    if unread:
        detail += "; inputs that nothing reads, so no path ends there: %s" % " ".join(sorted(unread))
    verdict.check("constrained/%s" % mode, not unconstrained, detail)


def judge_slack(verdict, level, reports, pending):
    misses = []
    figures = []
    for report in reports:
        if report["parasitics_error"]:
            verdict.check("timing/%s" % report["mode"], False,
                          "not timed, extraction failed (%s)" % report["parasitics_error"][0])
        for kind, scene, slack in report["slacks"]:
            figures.append("%s/%s/%s %.1f" % (kind, report["mode"], scene, slack))
            if slack < 0:
                misses.append(figures[-1])
    key = "flow_slack_%s" % level
    if not misses:
        verdict.check("slack", True, "worst %s" % ", ".join(figures))
    elif key in pending:
        print("PENDING slack: %s; listed as %s" % (", ".join(misses), key))
    else:
        verdict.check("slack", False, "%s, and %s is not in the pending list" % (", ".join(misses), key))


def judge_faults(verdict, report, name, count_key, fault_key, passed, failed):
    counts = report[count_key]
    if len(counts) != 1 or int(counts[0]) == 0:
        raise Unreadable("layout report: no %s count" % count_key)
    faults = report[fault_key]
    verdict.check(name, not faults, passed % counts[0] if not faults
                  else "%d %s: %s" % (len(faults), failed, "; ".join(faults[:10])))


def judge_layout(verdict, level, report, routed, drc_path, pending):
    faults = report["placement_error"] + report["placement_report"]
    verdict.check("placement", not faults, "legal" if not faults else "; ".join(faults))
    judge_faults(verdict, report, "macros", "macros", "macro_fault",
                 "%s blocks placed and fixed, legal orientation, inside the core, no overlap", "faults")
    judge_faults(verdict, report, "supply", "supply_pins", "supply_fault", "%s supply pins on their nets", "faults")

    if not routed:
        for name in ("routing", "drc"):
            print("NOT RUN %s: %s is not routed at %s" % (name, level, report["stage"]))
        return
    judge_faults(verdict, report, "routing", "routed_nets", "unrouted", "%s signal nets have wires", "nets without wires")

    if not drc_path:
        raise Unreadable("no router DRC report given for a routed level")
    count, types = count_violations(drc_path)
    detail = "%d violations in %s" % (count, drc_path)
    if types:
        detail += " (%s)" % ", ".join("%s %d" % item for item in sorted(types.items()))
    key = "flow_drc_%s" % level
    if count and key in pending:
        print("PENDING drc: %s; listed as %s" % (detail, key))
    else:
        verdict.check("drc", count == 0, detail if count == 0 else "%s, and %s is not in the pending list" % (detail, key))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--drc", default="")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    verdict = Report()
    try:
        pending = read_pending(args.pending)
        reports = [read_report(path) for path in args.reports]
        layout = [report for report in reports if report["macros"]]
        if len(layout) != 1:
            raise Unreadable("%d reports hold the layout, where one must" % len(layout))
        for report in reports:
            if report["level"] != args.level or report["stage"] != reports[0]["stage"]:
                raise Unreadable("report of %s at %s among those of %s at %s" % (
                    report["level"], report["stage"], args.level, reports[0]["stage"]))
        routed = stage_number(reports[0]["stage"]) >= ROUTED_STAGE
        print("gate of %s at %s, modes %s" % (args.level, reports[0]["stage"], " ".join(r["mode"] for r in reports)))
        for report in reports:
            judge_mode(verdict, report)
        judge_slack(verdict, args.level, reports, pending)
        judge_layout(verdict, args.level, layout[0], routed, args.drc, pending)
    except (Unreadable, ValueError) as error:
        print("FAIL unreadable: %s" % error)
        return 2
    if verdict.misses:
        print("gate of %s: %d checks failed" % (args.level, verdict.misses))
        return 1
    print("gate of %s: passed" % args.level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
