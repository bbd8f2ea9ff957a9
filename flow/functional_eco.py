"""Functional ECO: writes the edits that carry a changed RTL into a routed
database.

No tool computes a functional patch, so the patch is made the way the
sign-off guide's ECO notes describe: the new RTL is synthesized, and the
fan-in cones of the changed registers (their data and clock pins, through
combinational cells and clock gates) are copied from that netlist into the
database. Register names match between the netlists; gate and net names do
not, so a cone stops at register outputs, ports, tie cells and the clock
root, and each of those is found in the database by the register's or the
port's name. The registers keep their reset and set wiring, and a new
register takes that of a named reference register.

Clock gates are not copied, since the database's gates were cloned and
placed with their registers and buffered by the clock tree. The cone of a
new gate's enable is copied instead and drives the enable of each database
gate (an original or a clone) that clocks the same registers. Every register
of such a database gate must be under the same new gate, and must be a
changed register. A register clocked straight from the clock root keeps its
clock pin, and a new one takes the clock net of the reference register.

Cells of the old cones in the database (data cones, and the enable cones of
the rewired gates) are listed, and the ECO script removes each one that the
edit leaves without loads.

The output is a Tcl file of odb edits, sourced by flow/functional_eco.tcl.
The script fails on anything it cannot map, and a netlist it cannot read.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = ("DFF", "ASYNC", "SDF", "DHL", "DLL", "ICG")


def parse_netlist(path):
    """Instances of the first module: name -> (cell, {pin: net})."""
    text = open(path).read()
    start = text.find("module ")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        sys.exit(f"functional_eco: no module in {path}")
    body = text[start:end]
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[name.lstrip("\\")] = (cell, connections)
    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for port in match.group(3).split(","):
            ports.add(port.strip())
    if not cells:
        sys.exit(f"functional_eco: no instance read from {path}")
    return cells, ports


def drivers(cells):
    driven = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driven[net] = (name, pin)
    return driven


def loads(cells):
    loaded = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loaded.setdefault(net, []).append((name, pin))
    return loaded


def is_register(cell):
    return cell.startswith(SEQUENTIAL) and not cell.startswith("ICG")


def is_tie(cell):
    return cell.startswith("TIE")


def bus_port(net):
    """The port name of a port bit, as 'name' or 'name[3]'."""
    return net


def tcl(text):
    """A Tcl word that holds text as it is."""
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--old", required=True, help="netlist of the database to edit")
    parser.add_argument("--registers", required=True, help="regular expression of the changed registers")
    parser.add_argument("--reset-reference", required=True, help="register whose reset and set a new register takes")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    new_cells, new_ports = parse_netlist(args.new)
    old_cells, old_ports = parse_netlist(args.old)
    new_driver = drivers(new_cells)
    new_loads = loads(new_cells)
    old_driver = drivers(old_cells)

    pattern = re.compile(args.registers)
    targets = sorted(n for n, (c, p) in new_cells.items() if pattern.search(n) and is_register(c))
    if not targets:
        sys.exit("functional_eco: no register of the new netlist matches " + args.registers)
    added = [n for n in targets if n not in old_cells]
    for name in old_cells:
        if pattern.search(name) and is_register(old_cells[name][0]) and name not in new_cells:
            sys.exit(f"functional_eco: register {name} of the database is gone from the new netlist")
    if args.reset_reference not in old_cells:
        sys.exit(f"functional_eco: reset reference {args.reset_reference} is not in the database")

    # Clock roots: the clock ports that reach a target's clock, and inverters
    # of them.
    roots = set()
    for name in targets:
        net = new_cells[name][1]["CLK"]
        for _ in range(4):
            if net in new_ports:
                roots.add(net)
                break
            if net not in new_driver:
                break
            driver, pin = new_driver[net]
            cell, pins = new_cells[driver]
            net = pins.get("CLK") or pins.get("A")
    clock_ports = set(roots)
    for net, (driver, pin) in new_driver.items():
        cell, pins = new_cells[driver]
        if cell.startswith("INV") and pins.get("A") in clock_ports:
            roots.add(net)

    # The clock gate of a register in a netlist, or None for a register
    # clocked from the root through buffers and inverters alone.
    def clock_gate(cells, driver_of, register):
        net = cells[register][1]["CLK"]
        for _ in range(64):
            if net in roots or net not in driver_of:
                return None
            driver, pin = driver_of[net]
            cell, pins = cells[driver]
            if cell.startswith("ICG"):
                return driver
            net = pins.get("A")
            if net is None:
                sys.exit(f"functional_eco: clock of {register} passes {driver} ({cell})")
        sys.exit(f"functional_eco: clock of {register} is too deep to trace")

    # Old and new gates of each changed register.
    old_driver_map = old_driver
    new_gate = {name: clock_gate(new_cells, new_driver, name) for name in targets}
    for name in added:
        if new_gate[name] is not None:
            sys.exit(f"functional_eco: new register {name} is clock gated; only root clocks are carried")
    old_gate_of = {}
    for name, (cell, pins) in old_cells.items():
        if is_register(cell) and "CLK" in pins:
            gate = clock_gate(old_cells, old_driver_map, name)
            if gate is not None:
                old_gate_of.setdefault(gate, set()).add(name)
    rewired = {}
    for name in targets:
        if name in added:
            continue
        gate = clock_gate(old_cells, old_driver_map, name)
        if (gate is None) != (new_gate[name] is None):
            sys.exit(f"functional_eco: {name} is gated in one netlist and not in the other")
        if gate is None:
            continue
        for other in old_gate_of[gate]:
            if other not in new_gate or new_gate[other] != new_gate[name]:
                sys.exit(f"functional_eco: database gate {gate} clocks {other}, which is not under {new_gate[name]}")
        rewired[gate] = new_gate[name]

    # New cones, from each target's data pin and each new gate's enable.
    cone = set()
    boundary = set()
    stack = []
    for name in targets:
        stack.append(new_cells[name][1]["D"])
    for gate in set(rewired.values()):
        stack.append(new_cells[gate][1]["ENA"])
    while stack:
        net = stack.pop()
        if net in roots or net in new_ports or re.fullmatch(r"1'b[01]", net):
            boundary.add(net)
            continue
        if net not in new_driver:
            sys.exit(f"functional_eco: net {net} of a cone has no driver")
        driver, pin = new_driver[net]
        cell, pins = new_cells[driver]
        if is_register(cell) or is_tie(cell):
            boundary.add(net)
            continue
        if driver in cone:
            continue
        cone.add(driver)
        for pin_name, pin_net in pins.items():
            if pin_name not in OUTPUT_PINS:
                stack.append(pin_net)

    # Outputs of new registers feed only the cones.
    for name in added:
        for pin, net in new_cells[name][1].items():
            if pin in OUTPUT_PINS:
                for load, load_pin in new_loads.get(net, []):
                    if load not in cone and load not in targets:
                        sys.exit(f"functional_eco: new register {name} drives {load}, outside the cones")


    lines = []
    emit = lines.append
    emit("# Generated by flow/functional_eco.py; do not edit.")
    emit(f"# new netlist: {args.new}")
    emit(f"# database netlist: {args.old}")
    emit(f"# changed registers: {args.registers} ({len(targets)}, {len(added)} new)")
    emit(f"# cone cells copied: {len(cone)}; database gates rewired: {len(rewired)}")
    emit("set eco_new_insts {}")
    emit("set eco_old_cone {}")

    def net_name(net):
        return args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net)

    # Cells and internal nets.
    for name in sorted(cone):
        cell, pins = new_cells[name]
        emit(f"eco_make_inst {tcl(args.prefix + re.sub(r'[^A-Za-z0-9_]', '_', name))} {cell}")
    # A register keeps its name, with its brackets escaped as the database
    # holds them; a bare bracket would read as a bus bit in the DEF.
    for name in added:
        cell, pins = new_cells[name]
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        emit(f"eco_make_inst {tcl(escaped)} {cell}")

    tie_count = 0

    def source(net, load_name):
        """A Tcl command that gives the database net for a boundary net."""
        nonlocal tie_count
        if re.fullmatch(r"1'b[01]", net):
            tie_count += 1
            return f"[eco_tie {net[-1]} {tcl(args.prefix + 'tie_' + str(tie_count))} {tcl(load_name)}]"
        if net in roots:
            sys.exit(f"functional_eco: the clock root reaches a data or enable cone at {load_name}")
        if net in new_ports:
            return f"[eco_port_net {tcl(net)}]"
        driver, pin = new_driver[net]
        cell, pins = new_cells[driver]
        if is_tie(cell):
            tie_count += 1
            value = "1" if cell.startswith("TIEHI") else "0"
            return f"[eco_tie {value} {tcl(args.prefix + 'tie_' + str(tie_count))} {tcl(load_name)}]"
        if driver in added:
            return f"[eco_pin_net {tcl(driver)} {pin} {tcl(net_name(net))}]"
        if driver not in old_cells:
            sys.exit(f"functional_eco: register {driver} is not in the database")
        old_cell, old_pins = old_cells[driver]
        if pin not in old_pins:
            sys.exit(f"functional_eco: {driver} has no pin {pin} in the database ({old_cell})")
        return f"[eco_pin_net {tcl(driver)} {pin} {{}}]"

    def connect(inst_name, pin, net, load_name):
        if net in new_driver and new_driver[net][0] in cone:
            emit(f"eco_connect {tcl(inst_name)} {pin} [eco_net {tcl(net_name(net))}]")
        else:
            emit(f"eco_connect {tcl(inst_name)} {pin} {source(net, load_name)}")

    for name in sorted(cone):
        cell, pins = new_cells[name]
        inst_name = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)
        for pin, net in sorted(pins.items()):
            if not net:
                continue
            if pin in OUTPUT_PINS:
                emit(f"eco_connect {tcl(inst_name)} {pin} [eco_net {tcl(net_name(net))}]")
            else:
                connect(inst_name, pin, net, name)

    for name in targets:
        cell, pins = new_cells[name]
        if name in old_cells and old_cells[name][0] != cell:
            # A repaired register may have another size or flavor; its pins
            # are the same.
            if re.sub(r"x\d+.*", "", old_cells[name][0]) != re.sub(r"x\d+.*", "", cell):
                sys.exit(f"functional_eco: {name} is {old_cells[name][0]} in the database, {cell} in the new netlist")
        emit(f"eco_disconnect {tcl(name)} D")
        connect(name, "D", pins["D"], name)
        if name in added:
            emit(f"eco_connect {tcl(name)} CLK [eco_pin_net {tcl(args.reset_reference)} CLK {{}}]")
            for pin in ("RESETN", "SETN"):
                if pin in pins:
                    emit(f"eco_connect {tcl(name)} {pin} [eco_pin_net {tcl(args.reset_reference)} {pin} {{}}]")
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    emit(f"eco_connect {tcl(name)} {pin} [eco_net {tcl(net_name(net))}]")

    # Database gates take the enables of the new gates.
    for gate, new in sorted(rewired.items()):
        emit(f"eco_disconnect {tcl(gate)} ENA")
        connect(gate, "ENA", new_cells[new][1]["ENA"], gate)

    # Old cones in the database: candidates for removal.
    old_cone = set()
    stack = []
    for name in targets:
        if name in old_cells:
            stack.append(old_cells[name][1]["D"])
    for gate in rewired:
        stack.append(old_cells[gate][1]["ENA"])
    while stack:
        net = stack.pop()
        if net.startswith("clknet_leaf_") or net in old_ports or net not in old_driver:
            continue
        driver, pin = old_driver[net]
        cell, pins = old_cells[driver]
        if is_register(cell) or is_tie(cell) or cell.startswith("ICG") or driver in old_cone:
            continue
        old_cone.add(driver)
        for pin_name, pin_net in pins.items():
            if pin_name not in OUTPUT_PINS:
                stack.append(pin_net)
    for name in sorted(old_cone):
        emit(f"lappend eco_old_cone {tcl(name)}")
    emit(f"# old cone cells listed: {len(old_cone)}; tie cells made: {tie_count}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"functional_eco: {len(targets)} registers ({len(added)} new), {len(cone)} cells copied, "
          f"{len(rewired)} database gates rewired, "
          f"{len(old_cone)} old cone cells listed, {tie_count} tie cells, roots {sorted(roots)}")


if __name__ == "__main__":
    main()
