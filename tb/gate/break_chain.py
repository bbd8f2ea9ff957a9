import argparse
import json
import re
import sys


# Writes a copy of a netlist in which one flop of one chain is left out: the
# middle flop's scan input is moved to the net that feeds the flop before it.
# The chain is then one flop shorter and of the other polarity.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    chain = json.load(open(arguments.chains))["chains"][arguments.chain]
    cells = [segment for segment in chain["segments"] if segment["kind"] == "cells"][-1]["cells"]
    flops = [name.replace("\\", "") for name, kind, clock in cells if kind == "flop"]
    if len(flops) < 3:
        print("chain %d has too few flops in its last segment" % arguments.chain)
        return 2
    middle = len(flops) // 2

    def scan_input(name):
        pattern = r"(\n\s*SDF\w+\s+\\?%s\s*\(.*?\.SI\()([^)]*)(\))" % re.escape(name)
        match = re.search(pattern, text, re.S)
        if not match:
            raise SystemExit("no scan input found for %s" % name)
        return match

    earlier = scan_input(flops[middle - 1]).group(2)
    target = scan_input(flops[middle])
    text = text[:target.start(2)] + earlier + text[target.end(2):]
    with open(arguments.out, "w") as out:
        out.write(text)
    print("chain %d: %s now takes its scan input from %s, passing over %s" %
          (arguments.chain, flops[middle], earlier, flops[middle - 1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
