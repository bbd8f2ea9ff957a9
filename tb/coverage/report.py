import argparse
import collections
import sys
import tomllib

BAR_PCT = 90.0


# COVERAGE DATA
# Each point of the simulator's coverage file names its source file, line,
# module, kind and the lines of the statements it covers. Instances of one
# module are already merged into one point.

def read_points(path):
    points = []
    with open(path) as data:
        for line in data:
            if not line.startswith("C '"):
                continue
            key, count = line[3:].rsplit("' ", 1)
            fields = dict(item.split("\x02", 1) for item in key.split("\x01") if item)
            fields["count"] = int(count)
            points.append(fields)
    return points


def span_lines(point):
    lines = set()
    for part in point.get("S", point["l"]).split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


# EXCLUSIONS

def read_exclusions(path):
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get("exclude", [])
    for entry in entries:
        if not entry.get("reason", "").strip():
            sys.exit(f"{path}: exclusion for {entry.get('module')} has no reason")
        entry["used"] = 0
    return entries


def function_lines(lines, name):
    """Lines of the function called name, from its header to endfunction."""
    inside = set()
    start = None
    for number, text in enumerate(lines, 1):
        words = text.replace("(", " ( ").split()
        if start is None and "function" in words and name in words:
            start = number
        if start is not None:
            inside.add(number)
            if text.strip().startswith("endfunction"):
                return inside
    return inside


def excluded(entries, module, text, name, number, sources):
    for entry in entries:
        if entry["module"] != module:
            continue
        if "range" not in entry:
            entry["range"] = set()
            for function in entry.get("function", []):
                entry["range"] |= function_lines(sources[name], function)
        if number in entry["range"] or any(part in text for part in entry.get("text", [])):
            entry["used"] += 1
            return True
    return False


# TABLE

def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True)
    parser.add_argument("--exclude", required=True)
    parser.add_argument("--uncovered", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    sources = {name: open(name).read().split("\n") for name in args.sources}
    entries = read_exclusions(args.exclude)
    hits = {}                                      # (module, file, line, column, kind) -> count
    for point in read_points(args.data):
        name = point["f"]
        if name not in sources:
            continue
        # parameter variants of a module count as one
        module = point["page"].split("/", 1)[1].split("__", 1)[0]
        for number in span_lines(point):
            key = (module, name, number, 0, "line")
            hits[key] = max(hits.get(key, 0), point["count"])
        if point["o"] != "block":
            key = (module, name, int(point["l"]), int(point.get("n", 0)), point["o"])
            hits[key] = hits.get(key, 0) + point["count"]

    # per module: lines reached, lines, branches reached, branches
    table = collections.defaultdict(lambda: [0, 0, 0, 0])
    missed = []
    for (module, name, number, column, kind), count in sorted(hits.items()):
        text = sources[name][number - 1].strip() if number <= len(sources[name]) else ""
        label = text if kind == "line" else f"{kind}: {text}"
        if excluded(entries, module, label, name, number, sources):
            continue
        first = 0 if kind == "line" else 2
        table[module][first + 1] += 1
        if count > 0:
            table[module][first] += 1
        else:
            missed.append(f"{module} {'line' if kind == 'line' else 'branch'} {name}:{number} {label}")

    with open(args.uncovered, "w") as out:
        out.write("\n".join(missed) + "\n")

    totals = [sum(row[n] for row in table.values()) for n in range(4)]
    print(f"{'module':24s} {'lines':>13s} {'%':>6s} {'branches':>13s} {'%':>6s}")
    for module in sorted(table):
        lines_hit, lines, branches_hit, branches = table[module]
        print(f"{module:24s} {lines_hit:6d}/{lines:<6d} {percent(lines_hit, lines):6.1f} "
              f"{branches_hit:6d}/{branches:<6d} {percent(branches_hit, branches):6.1f}")
    line_pct = percent(totals[0], totals[1])
    branch_pct = percent(totals[2], totals[3])
    print(f"{'all':24s} {totals[0]:6d}/{totals[1]:<6d} {line_pct:6.1f} {totals[2]:6d}/{totals[3]:<6d} {branch_pct:6.1f}")
    print(f"{len(missed)} points not reached, listed in {args.uncovered}")

    failed = False
    for entry in entries:
        if entry["used"] == 0:
            print(f"exclusion matches nothing: {entry['module']} {entry.get('text')}")
            failed = True
    if line_pct < BAR_PCT or branch_pct < BAR_PCT:
        print(f"coverage under {BAR_PCT:.0f}% of lines or branches")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
