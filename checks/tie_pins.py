import argparse
import fnmatch
import re
import sys


class Refused(Exception):
    pass


# INSTANCE PINS HELD AT 0
# Scan stitching drives pins of the partitions that the RTL ties to 0, such
# as their scan inputs. The equivalence proof holds scan_en at 0, under which
# a partition does not read them, so its copy of the netlist ties them to 0
# as the RTL does. Each pin is given as INSTANCE/PIN, where INSTANCE may hold
# * and ?. Every pattern must match at least one connected pin.

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def closing_paren(text, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise Refused("unbalanced parentheses after offset %d" % start)


def width_of(expression):
    expression = expression.strip()
    if not expression:
        raise Refused("an unconnected pin cannot be tied here")
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Refused("unparsed connection: %s" % expression[:80])
        parts = [part.strip() for part in expression[1:-1].split(",")]
        for part in parts:
            if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+", part):
                raise Refused("unparsed part of a connection: %s" % part)
        return len(parts)
    if re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", expression):
        return 1
    raise Refused("unparsed connection: %s" % expression[:80])


def tie_pins(text, patterns):
    matched = {pattern: 0 for pattern in patterns}
    edits = []
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        wanted = [pattern for pattern in patterns if fnmatch.fnmatchcase(name, pattern.rsplit("/", 1)[0])]
        if not wanted:
            continue
        open_at = match.end() - 1
        close_at = closing_paren(text, open_at)
        body = text[open_at:close_at]
        for pattern in wanted:
            pin = pattern.rsplit("/", 1)[1]
            found = list(re.finditer(r"\.%s\s*\(" % re.escape(pin), body))
            if len(found) != 1:
                raise Refused("%s has %d connections of pin %s, not one" % (name, len(found), pin))
            start = open_at + found[0].end() - 1
            end = closing_paren(text, start)
            width = width_of(text[start + 1:end])
            edits.append((start + 1, end, "{%d{1'b0}}" % width))
            matched[pattern] += 1
    missing = [pattern for pattern, count in matched.items() if count == 0]
    if missing:
        raise Refused("no connected pin matches %s" % " ".join(missing))
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text, len(edits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("pins", nargs="+", help="INSTANCE/PIN, INSTANCE may hold * and ?")
    args = parser.parse_args()
    for pattern in args.pins:
        if "/" not in pattern:
            sys.exit("FAIL %s: %s names no pin" % (args.netlist, pattern))
    try:
        with open(args.netlist) as handle:
            text = handle.read()
        text, count = tie_pins(text, args.pins)
    except (OSError, Refused) as error:
        sys.exit("FAIL %s: %s" % (args.netlist, error))
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print("tied %d pins to 0: %s" % (count, " ".join(args.pins)))


if __name__ == "__main__":
    main()
