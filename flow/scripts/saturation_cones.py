#!/usr/bin/env python3
"""Functional ECO cones

Compares the flat synthesis netlists of release 1.1 and of the patched RTL, and writes
the edits that copy the fan-in cones of the new and changed registers into release 1.1's
database, as Tcl commands for saturation_eco.tcl.

Usage: saturation_cones.py OLD_FLAT.v NEW_FLAT.v DATABASE.v CHANGES.tcl COUNT.txt
"""

import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^BUF")
TIE = re.compile(r"^TIE")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO = re.compile(r"^fakeram")


def fail(message):
    print(f"saturation_cones: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    """Return ports, instances {name: (master, {pin: net})} of a flat netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if not match:
                fail(f"unparsed port line: {statement[:80]}")
            name = match.group(5).lstrip("\\")
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
            continue
        if word == "assign":
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", statement)
            if not match:
                fail(f"unparsed assign: {statement[:80]}")
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        pattern = r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)"
        for pin, net in re.findall(pattern, body):
            if net.startswith("{"):
                bits = [bit for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net)]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net_name(bit)
            elif net.strip():
                pins[pin] = net_name(net)
        if re.sub(pattern, "", body).strip(", \n\t"):
            fail(f"unparsed pins of {name}")
        instances[name] = (master, pins)
    return ports, instances, assigns


def net_name(token):
    return token.strip().lstrip("\\")


def database_name(name):
    """The database escapes the brackets of instance and net names, not of ports."""
    return name.replace("[", "\\[").replace("]", "\\]")


def is_output(master, pin):
    return pin in OUTPUT_PINS or (MACRO.match(master) and pin.startswith("rd_out"))


class Netlist:
    def __init__(self, path):
        self.ports, self.instances, assigns = read_netlist(path)
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                if is_output(master, pin):
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def registers(self):
        return {name for name, (master, _) in self.instances.items() if SEQUENTIAL.match(master)}


def main():
    if len(sys.argv) != 6:
        fail("usage: saturation_cones.py OLD_FLAT.v NEW_FLAT.v DATABASE.v CHANGES.tcl COUNT.txt")
    old = Netlist(sys.argv[1])
    new = Netlist(sys.argv[2])
    database = set(name.lstrip("\\") for name in
                   re.findall(r"^\s*[A-Za-z]\w*\s+(\\\S+|\w\S*)\s*\(", open(sys.argv[3]).read(), re.M))
    changes_path, count_path = sys.argv[4], sys.argv[5]
    print(f"saturation_cones: release 1.1 {len(old.instances)} cells, patched {len(new.instances)} cells")

    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        fail(f"{len(removed)} registers of release 1.1 are gone, such as {removed[:3]}")
    for name in added:
        if not new.instances[name][0].startswith("DFFHQN"):
            fail(f"new register {name} is a {new.instances[name][0]}, not a plain flip-flop")
    print(f"saturation_cones: {len(added)} new flip-flops")

    # Trace a net back through buffers to its real driver
    def source(net):
        net = new.resolve(net)
        while net in new.driver:
            name, pin = new.driver[net]
            master = new.instances[name][0]
            if BUFFER.match(master):
                net = new.resolve(new.instances[name][1]["A"])
                continue
            return net, name, pin
        return net, None, None

    # Collect the cone of each data input, stopping at registers, macros and ports
    def cone(net, gates):
        stack = [net]
        while stack:
            net, name, pin = source(stack.pop())
            if name is None or name in gates:
                continue
            master, pins = new.instances[name]
            if SEQUENTIAL.match(master) or MACRO.match(master) or TIE.match(master):
                continue
            gates.add(name)
            for input_pin, input_net in pins.items():
                if not is_output(master, input_pin):
                    stack.append(input_net)

    # Find the registers whose cone reaches a new register: their next state changed
    added_set = set(added)
    changed = []
    cones = {}
    for name in sorted(new_registers):
        master, pins = new.instances[name]
        gates = set()
        inputs = [pins[pin] for pin in ("D", "ENA", "SE") if pin in pins]
        for net in inputs:
            cone(net, gates)
        cones[name] = gates
        if name in added_set:
            continue
        leaves = set()
        for gate in gates:
            for pin, net in new.instances[gate][1].items():
                if not is_output(new.instances[gate][0], pin):
                    _, driver, _ = source(net)
                    if driver is not None:
                        leaves.add(driver)
        for net in inputs:
            _, driver, _ = source(net)
            if driver is not None:
                leaves.add(driver)
        if leaves & added_set:
            changed.append(name)
    print(f"saturation_cones: {len(changed)} registers of release 1.1 read a new one: {' '.join(changed)}")

    # Gates to copy: the union of the cones of the new and changed registers
    # An inverter on the output of a release 1.1 register is not copied: the database has
    # one on every register output that its logic reads, and the copy reads that one.
    def inverted_register(name):
        master, pins = new.instances[name]
        if not master.startswith("INV"):
            return None
        _, driver, pin = source(pins["A"])
        if driver is None or driver in added_set or pin != "QN":
            return None
        if not SEQUENTIAL.match(new.instances[driver][0]):
            return None
        return driver

    # Registers that the layout of release 1.1 dropped, since nothing read them, come
    # back with their own cones when a new cone reads them
    def leaf_registers(name):
        found = set()
        master, pins = new.instances[name]
        nets = [pins[pin] for pin in ("D", "ENA", "SE") if pin in pins]
        for gate in cones[name]:
            gate_master, gate_pins = new.instances[gate]
            nets += [net for pin, net in gate_pins.items() if not is_output(gate_master, pin)]
        for net in nets:
            _, driver, _ = source(net)
            if driver is not None and (SEQUENTIAL.match(new.instances[driver][0]) or MACRO.match(new.instances[driver][0])):
                found.add(driver)
        return found

    restored = []
    queue = added + changed
    while queue:
        for leaf in sorted(leaf_registers(queue.pop())):
            if leaf in database or leaf in added_set or leaf in restored:
                continue
            if not new.instances[leaf][0].startswith("DFFHQN"):
                fail(f"{leaf} ({new.instances[leaf][0]}) is missing from the database")
            restored.append(leaf)
            queue.append(leaf)
    if restored:
        print(f"saturation_cones: {len(restored)} registers dropped from release 1.1's layout come back: {' '.join(restored)}")
    added += restored
    added_set |= set(restored)

    targets = added + changed
    copied = set()
    inverters = {}
    for name in targets:
        for gate in cones[name]:
            register = inverted_register(gate)
            if register is None:
                copied.add(gate)
            else:
                inverters[gate] = register
    ties = set()

    def new_net(net):
        return f"sat/{database_name(net)}"

    # Reference a net of the database for a net of the patched netlist
    def reference(net):
        net, name, pin = source(net)
        if name is None:
            if net in new.ports:
                return f"port {{{net}}}"
            if net in ("1'b0", "1'b1"):
                fail(f"constant {net} in a cone")
            fail(f"net {net} has no driver")
        master = new.instances[name][0]
        if name in inverters:
            return f"inverted {{{database_name(inverters[name])}}}"
        if name in copied or name in added_set:
            return f"new {{{new_net(net)}}}"
        if TIE.match(master):
            ties.add(name)
            return f"new {{{new_net(net)}}}"
        return f"pin {{{database_name(name)}}} {pin}"

    lines = []
    lines.append(f"# Generated by flow/scripts/saturation_cones.py from the synthesis netlists of")
    lines.append(f"# release 1.1 and of the patched RTL; do not edit")
    lines.append("")
    lines.append("# New flip-flops: name, master and the driver of their clock")
    for name in added:
        master, pins = new.instances[name]
        clock_net, clock_driver, _ = source(pins["CLK"])
        clock_root = clock_driver if clock_driver is not None else clock_net
        lines.append(f"sat_flop {{{database_name(name)}}} {master} {{{clock_root if clock_root in new.ports else database_name(clock_root)}}}")
    lines.append("")
    lines.append("# Cone gates")
    body = []
    for name in sorted(copied):
        master, pins = new.instances[name]
        body.append(f"sat_cell {{{database_name(name)}}} {master}")
    connections = []
    for name in sorted(copied) + added:
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if pin == "CLK" and name in added_set:
                continue
            if is_output(master, pin):
                connections.append(f"sat_connect {{{database_name(name)}}} {pin} new {{{new_net(new.resolve(net))}}}")
            else:
                connections.append(f"sat_connect {{{database_name(name)}}} {pin} {reference(net)}")
    for name in sorted(ties):
        master, pins = new.instances[name]
        body.append(f"sat_cell {{{database_name(name)}}} {master}")
        for pin, net in pins.items():
            connections.append(f"sat_connect {{{database_name(name)}}} {pin} new {{{new_net(new.resolve(net))}}}")
    lines += body
    lines.append("")
    lines.append("# Connections")
    lines += connections
    lines.append("")
    lines.append("# Changed registers take their data from the new cones")
    for name in changed:
        master, pins = new.instances[name]
        for pin in ("D", "ENA"):
            if pin in pins:
                lines.append(f"sat_target {{{database_name(name)}}} {pin} {reference(pins[pin])}")
    open(changes_path, "w").write("\n".join(lines) + "\n")

    # Count the edits
    masters = defaultdict(int)
    for name in copied | ties:
        masters[new.instances[name][0]] += 1
    boundary = set()
    for line in connections:
        if " pin " in line or " port " in line or " inverted " in line:
            boundary.add(line.split(" ", 3)[3])
    with open(count_path, "w") as out:
        out.write(f"new_flops {len(added) - len(restored)}\n")
        out.write(f"restored_flops {len(restored)}\n")
        out.write(f"changed_registers {len(changed)}\n")
        out.write(f"cone_gates {len(copied)}\n")
        out.write(f"register_inverters_reused {len(inverters)}\n")
        out.write(f"tie_cells {len(ties)}\n")
        out.write(f"boundary_nets {len(boundary)}\n")
        out.write(f"new_nets {len({line.split(' new ')[1] for line in connections if ' new ' in line})}\n")
        for master in sorted(masters):
            out.write(f"master {master} {masters[master]}\n")
    print(f"saturation_cones: {len(copied)} cone gates, {len(ties)} tie cells, {len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
