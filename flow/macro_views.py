#!/usr/bin/env python3
import argparse
import re
import sys

# Power that the copy drops. The macros count their power as a fixed figure
# per instance in the sign-off settings, so any power that the kit's Liberty
# states as well would be counted twice.
POWER_GROUPS = {"internal_power", "leakage_power"}
POWER_ATTRIBUTES = {"cell_leakage_power"}

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.items = []


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            sys.exit(f"unreadable Liberty at offset {position}: {text[position:position + 40]!r}")
        word = match.group()
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            yield word, match.start(), match.end()
        position = match.end()


def parse(text):
    """The library as nested groups. An attribute is (name, value words, start, end)."""
    words = list(tokens(text))
    root = Group("", (), 0)
    stack = [root]
    index = 0

    def fail(message):
        offset = words[min(index, len(words) - 1)][1] if words else 0
        sys.exit(f"unreadable Liberty near line {text.count(chr(10), 0, offset) + 1}: {message}")

    while index < len(words):
        word, start, end = words[index]
        if word == "}":
            if len(stack) == 1:
                fail("a closing brace outside any group")
            stack.pop().end = end
            index += 1
            continue
        if word in ":(),;{":
            fail(f"{word!r} where a name was expected")
        following = words[index + 1][0] if index + 1 < len(words) else None
        if following == ":":
            index += 2
            value = []
            while index < len(words) and words[index][0] not in (";", "}"):
                value.append(words[index][0])
                index += 1
            if not value or index == len(words):
                fail(f"attribute {word} has no value or no end")
            finish = words[index][2] if words[index][0] == ";" else words[index - 1][2]
            index += words[index][0] == ";"
            stack[-1].items.append((word, tuple(value), start, finish))
        elif following == "(":
            index += 2
            args = []
            while index < len(words) and words[index][0] != ")":
                if words[index][0] != ",":
                    args.append(words[index][0])
                index += 1
            if index == len(words):
                fail(f"{word} has no closing parenthesis")
            finish = words[index][2]
            index += 1
            after = words[index][0] if index < len(words) else None
            if after == "{":
                group = Group(word, tuple(args), start)
                stack[-1].items.append(group)
                stack.append(group)
                index += 1
            else:
                # A complex attribute such as values (...) may end without a semicolon.
                if after == ";":
                    finish = words[index][2]
                    index += 1
                stack[-1].items.append((word, tuple(args), start, finish))
        else:
            fail(f"{word} is followed by neither a colon nor a parenthesis")
    if len(stack) != 1:
        fail("the file ends inside a group")
    return root


def is_power(item):
    if isinstance(item, Group):
        return item.kind in POWER_GROUPS
    return item[0] in POWER_ATTRIBUTES


def canonical(item, without_power):
    if isinstance(item, Group):
        return (item.kind, item.args, tuple(canonical(child, without_power) for child in item.items
                                           if not (without_power and is_power(child))))
    return item[:2]


def power_spans(group):
    for item in group.items:
        if is_power(item):
            yield (item.start, item.end) if isinstance(item, Group) else item[2:]
        elif isinstance(item, Group):
            yield from power_spans(item)


def arcs(group, path=()):
    """{(cell, pin, related pin, timing type, index): timing group}."""
    found = {}
    count = {}
    for item in group.items:
        if not isinstance(item, Group):
            continue
        where = path + (item.args[0],) if item.kind in ("cell", "pin", "bus") else path
        if item.kind == "timing":
            attributes = {child[0]: child[1] for child in item.items if not isinstance(child, Group)}
            key = path + (attributes.get("related_pin", ("",))[0].strip('"'), attributes.get("timing_type", ("",))[0])
            count[key] = count.get(key, 0) + 1
            found[key + (count[key],)] = canonical(item, False)
        else:
            found |= arcs(item, where)
    return found


def strip(text):
    spans = sorted(power_spans(parse(text)))
    kept = []
    position = 0
    for start, end in spans:
        # Take the whole line where the item stands alone on it.
        line_start = text.rfind("\n", 0, start) + 1
        line_end = text.find("\n", end)
        if text[line_start:start].isspace() or line_start == start:
            if line_end == -1 or text[end:line_end].strip() in ("", ";"):
                start, end = line_start, (len(text) if line_end == -1 else line_end + 1)
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    return "".join(kept), len(spans)


def compare(original_text, copy_text):
    """The faults of a copy: timing that differs, power left in, or anything else changed."""
    original, copy = parse(original_text), parse(copy_text)
    faults = []
    original_arcs, copy_arcs = arcs(original), arcs(copy)
    if not original_arcs:
        faults.append("the original has no timing arcs")
    for key in sorted(original_arcs.keys() | copy_arcs.keys()):
        if original_arcs.get(key) != copy_arcs.get(key):
            faults.append(f"timing arc {'/'.join(map(str, key))} differs")
    if left := sum(1 for _ in power_spans(copy)):
        faults.append(f"{left} power groups or attributes are left in the copy")
    if canonical(original, True) != canonical(copy, True):
        faults.append("the copy differs from the original in more than its power")
    return len(original_arcs), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="the kit's Liberty of the macro")
    parser.add_argument("--out", help="the copy to write")
    parser.add_argument("--check", help="compare this copy with --lib and write nothing")
    args = parser.parse_args()
    if not (args.out or args.check):
        parser.error("give --out or --check")

    original_text = open(args.lib).read()
    if args.check:
        copy_text = open(args.check).read()
    else:
        copy_text, removed = strip(original_text)
        print(f"{args.lib}: {removed} power groups and attributes removed")

    count, faults = compare(original_text, copy_text)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"{count} timing arcs equal the original's")

    if not args.check:
        with open(args.out, "w") as out:
            out.write(f"/* Written by flow/macro_views.py from {args.lib}, without its power. */\n")
            out.write(copy_text)


if __name__ == "__main__":
    main()
