import argparse
import json
import re
import sys

CHAINS = 8

# Output pin and inversion by cell kind, checked against the netlist's master.
KINDS = {
    "flop": (r"SDF[HL]x\d+_", True),
    "latch": (r"D[HL]Lx\d+_", False),
    "gate": (r"AND2x\d+_", False),
}


class Unreadable(Exception):
    pass


def read_masters(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable("netlist %s: %s" % (path, error))
    masters = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        masters[name.lstrip("\\")] = master
    if not masters:
        raise Unreadable("netlist %s has no instances" % path)
    return masters


def read_chains(path):
    try:
        chains = json.load(open(path))["chains"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable("chain file %s: %s" % (path, error))
    if len(chains) != CHAINS:
        raise Unreadable("chain file %s lists %d chains, expected %d" % (path, len(chains), CHAINS))
    return chains


# Walk one chain and return its flop count and whether it inverts.
def trace(chain, masters, engine_plan, problems):
    flops = 0
    inversions = 0
    for segment in chain["segments"]:
        if segment["kind"] == "partition":
            if engine_plan is None:
                problems.append("%s: a partition segment at a level without one" % chain["name"])
                continue
            inner_flops, inner_invert = engine_plan[segment["chain"]]
            if inner_flops != segment["flops"]:
                problems.append("%s: %s chain %d has %d flops, the engine's chain file %d" %
                                (chain["name"], segment["instance"], segment["chain"], segment["flops"], inner_flops))
            flops += inner_flops
            inversions += inner_invert
            continue
        for name, kind, clock in segment["cells"]:
            name = name.replace("\\", "")
            if kind not in KINDS:
                problems.append("%s: %s is of unknown kind %s" % (chain["name"], name, kind))
                continue
            master = masters.get(name)
            pattern, inverts = KINDS[kind]
            if master is None:
                problems.append("%s: no cell %s in the netlist" % (chain["name"], name))
            elif not re.match(pattern, master):
                problems.append("%s: %s is a %s, not a %s" % (chain["name"], name, master, kind))
            if kind == "flop":
                flops += 1
            inversions += inverts
    if flops != chain["flops"]:
        problems.append("%s: %d flops traced, the chain file says %d" % (chain["name"], flops, chain["flops"]))
    return flops, inversions % 2


def plan(chains, masters, engine_plan, problems):
    return [trace(chain, masters, engine_plan, problems) for chain in chains]


# Exits 1 when the chain file and the netlist disagree, 2 when either
# cannot be read.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--engine-chains")
    parser.add_argument("--engine-netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    problems = []
    try:
        engine_plan = None
        if arguments.engine_chains:
            engine_plan = plan(read_chains(arguments.engine_chains), read_masters(arguments.engine_netlist), None, problems)
        level_plan = plan(read_chains(arguments.chains), read_masters(arguments.netlist), engine_plan, problems)
    except (Unreadable, KeyError, IndexError, TypeError, ValueError) as error:
        print("FAIL unreadable: %s" % error)
        return 2

    for problem in problems[:10]:
        print("FAIL chain plan: %s" % problem)
    if problems:
        print("FAIL chain plan: %d problems" % len(problems))
        return 1

    with open(arguments.out, "w") as out:
        out.write("+chains=%d\n" % len(level_plan))
        for k, (flops, invert) in enumerate(level_plan):
            out.write("+flops%d=%d\n+invert%d=%d\n" % (k, flops, k, invert))
    for k, (flops, invert) in enumerate(level_plan):
        print("chain %d: %d flops, %s" % (k, flops, "inverting" if invert else "non-inverting"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
