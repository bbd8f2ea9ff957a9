import argparse
import re
import sys


class Refused(Exception):
    pass


# MODULE HEADER
# The header is the port list of a non-ANSI module, from "module TOP" to the
# first ");". Both the synthesized and the routed netlists are written so.

def find_module(text, top):
    start = re.search(r"^\s*module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        raise Refused("no module %s" % top)
    header_end = text.find(");", start.end())
    if header_end < 0:
        raise Refused("module %s has no end to its port list" % top)
    body_end = re.compile(r"^\s*endmodule\b", re.M).search(text, header_end)
    if not body_end:
        raise Refused("module %s has no endmodule" % top)
    return start.end(), header_end, body_end.start()


def header_names(header):
    if re.search(r"\b(input|output|inout)\b", header):
        raise Refused("the port list declares directions, which is not handled")
    return [name.strip() for name in header.split(",") if name.strip()]


# PORT REMOVAL
# A removed output stays as a wire of the same width, so that its drivers
# keep a net and the rest of the netlist reads as before.

def remove_ports(text, top, ports):
    header_start, header_end, body_end = find_module(text, top)
    names = header_names(text[header_start:header_end])
    body = text[header_end:body_end]
    for port in ports:
        if port not in names:
            raise Refused("%s is no port of %s" % (port, top))
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s*\[\d+:\d+\])?\s+%s\s*;" % re.escape(port), re.M)
        found = declaration.findall(body)
        if len(found) != 1:
            raise Refused("%s is declared as an output %d times in %s, not once" % (port, len(found), top))
        body = declaration.sub(lambda match: "%swire%s %s;" % (match.group(1), match.group(2) or "", port), body)
    header = ",\n    ".join(names)
    return text[:header_start] + header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("netlist")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            text = handle.read()
        text = remove_ports(text, args.top, args.ports)
    except (OSError, Refused) as error:
        sys.exit("FAIL %s: %s" % (args.netlist, error))
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print("removed %s from %s" % (" ".join(args.ports), args.top))


if __name__ == "__main__":
    main()
