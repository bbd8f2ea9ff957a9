import argparse
import glob
import os
import re
import sys

VARIANTS = ("R", "L", "SL")
CLOCK_TO_OUTPUT_NS = "0.01"


# Every register and latch output gets a small delay, because the netlist's
# cells have none. A flop behind a deeper clock branch (a clock gate, the
# tree) then samples the value from before the edge, whatever order the
# simulator takes the edge's events in. Clock gates keep a zero delay so
# that every branch stays on one edge.
def delay_outputs(text):
    return re.sub(r"\bbuf \((QN?), ", r"buf #(%s) (\1, " % CLOCK_TO_OUTPUT_NS, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(arguments.kit, "asap7sc7p5t_*_RVT_TT_*.v")))
    groups = {re.match(r"asap7sc7p5t_([A-Z]+)_", os.path.basename(path)).group(1) for path in sources}
    missing = {"AO", "INVBUF", "OA", "SEQ", "SIMPLE"} - groups
    stubs = os.path.join(arguments.kit, "empty.v")
    if missing or not os.path.exists(stubs):
        print("cell models missing in %s: %s" % (arguments.kit, sorted(missing) or "empty.v"))
        return 2

    parts = []
    for path in sources + [stubs]:
        text = open(path).read()
        if "_SEQ_" in os.path.basename(path):
            changed = delay_outputs(text)
            if changed.count("buf #(") < 20:
                print("unexpected output statements in %s" % path)
                return 2
            text = changed
        for variant in VARIANTS:
            parts.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + variant, text))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out + ".new", "w") as out:
        out.write("\n".join(parts))
    os.replace(arguments.out + ".new", arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
