#!/usr/bin/env python3
# Scan chain tracer

import argparse
import gzip
import re
import sys
from collections import defaultdict

CHAINS = 16
CHAIN_CLOCKS = {chain: "clk" if chain < 14 else "axi_clk" for chain in range(CHAINS)}
RESET_PORTS = ("rst_n", "axi_rst_n")
LISTED_FAULTS = 5


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


# Evaluate a Liberty function
# Operands side by side, with no operator between them, are an AND.
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            value = not operand()
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = bool(values[token])
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = operand()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = operand() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = both()
            value = (value != other) if operator == "^" else (value or other)
        return value

    return either()


# Read the pins and function of every cell that the netlist uses
def read_liberty(paths, wanted):
    cells = {}
    cell_start = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', re.M)
    group_open = re.compile(r'^(\w+)\s*\(([^)]*)\)\s*\{')
    attribute = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(cell_start.finditer(text))
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            block = text[match.start():end]
            stack = []
            groups = []
            for line in block.splitlines():
                line = line.strip()
                opened = group_open.match(line)
                setting = attribute.match(line)
                if opened:
                    group = (opened.group(1), opened.group(2).replace('"', "").strip(), {})
                    stack.append(group)
                    if len(stack) == 2:
                        groups.append(group)
                elif setting and stack:
                    stack[-1][2][setting.group(1)] = setting.group(2).strip()
                del stack[len(stack) - line.count("}"):]
            cells[name] = classify(groups, "clock_gating_integrated_cell" in block)
    return cells


# Sort a cell into the roles that the tracer follows
def classify(groups, clock_gate):
    pins = {}
    functions = {}
    clock_pins = {}
    for kind, argument, settings in groups:
        if kind in ("pin", "bus") and "direction" in settings:
            pins[argument] = settings["direction"]
            if "function" in settings:
                functions[argument] = settings["function"]
            for flag in ("clock_gate_clock_pin", "clock_gate_out_pin"):
                if settings.get(flag) == "true":
                    clock_pins[flag] = argument
    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    kinds = [group[0] for group in groups]
    cell = {"pins": pins, "role": "logic", "inputs": inputs, "outputs": outputs}

    if "memory" in kinds:
        cell["role"] = "macro"
    elif clock_gate:
        cell["role"] = "clock_gate"
        cell["clock_in"] = clock_pins.get("clock_gate_clock_pin")
    elif "ff" in kinds or "latch" in kinds:
        cell["role"] = "register"
        flop = next((group for group in groups if group[0] == "ff"), None)
        if flop and "SI" in inputs and "SE" in inputs and len(outputs) == 1 and outputs[0] in functions:
            cell.update(scan_hop(pins, functions[outputs[0]], flop, outputs[0]))
    elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in functions:
        low = evaluate(functions[outputs[0]], {inputs[0]: False})
        high = evaluate(functions[outputs[0]], {inputs[0]: True})
        if (low, high) == (False, True):
            cell["role"] = "buffer"
        elif (low, high) == (True, False):
            cell["role"] = "inverter"
    return cell


# Work out whether a shift through a scan flip-flop inverts
# The state and output functions are evaluated with SE high for every D and SI.
def scan_hop(pins, output_function, flop, output):
    state, inverse = [name.strip() for name in flop[1].split(",")]
    seen = set()
    for data in (False, True):
        for scan in (False, True):
            values = {pin: False for pin in pins}
            values.update({"D": data, "SE": True, "SI": scan})
            next_state = evaluate(flop[2]["next_state"], values)
            values.update({state: next_state, inverse: not next_state})
            seen.add((scan, evaluate(output_function, values)))
    if seen == {(False, False), (True, True)}:
        inverting = False
    elif seen == {(False, True), (True, False)}:
        inverting = True
    else:
        return {}
    return {"role": "scan_flop", "inverting": inverting, "clock": flop[2].get("clocked_on", "CLK"),
            "output": output}


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


# Flat gate-level netlist as written by OpenROAD
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(handle.read())]
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.parent = {}
        self.parse()

    # Nets joined by assign statements share one root
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def bits(self, name, first, last):
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    # Read one expression and return its bits, most significant first
    def reference(self):
        token = self.take()
        if token == "{":
            result = []
            while True:
                result += self.reference()
                if self.take() == "}":
                    return result
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if self.position < len(self.tokens) and self.peek() == "[":
            self.take()
            first = int(self.take())
            last = first
            if self.peek() == ":":
                self.take()
                last = int(self.take())
            self.take()
            return self.bits(token, first, last)
        if token in self.ranges:
            return self.bits(token, *self.ranges[token])
        return [token]

    def declaration(self, kind):
        span = None
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            self.take()
            last = int(self.take())
            self.take()
            span = (first, last)
        while True:
            name = self.take()
            if span:
                self.ranges[name] = span
            if kind in ("input", "output"):
                for bit in self.bits(name, *span) if span else [name]:
                    self.ports[bit] = kind
            if self.take() == ";":
                return

    def parse(self):
        while self.position < len(self.tokens):
            token = self.take()
            if token == "module":
                while self.take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.reference()
                self.take()
                right = self.reference()
                self.take()
                for target, source in zip(left, right):
                    self.parent[self.find(target)] = self.find(source)
            elif token != "endmodule":
                master = token
                name = self.take()
                self.take()
                pins = {}
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take()
                    pins[pin] = [] if self.peek() == ")" else self.reference()
                    self.take()
                self.take()
                self.take()
                self.instances.append((master, name, pins))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="chain description for the testbench")
    arguments = parser.parse_args()

    print(f"scan_chains: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    masters = {master for master, _, _ in netlist.instances}
    cells = read_liberty(arguments.liberty, masters)
    missing = sorted(masters - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")
    print(f"scan_chains: {len(netlist.instances)} cells of {len(masters)} kinds")
    faults = []

    def cell_of(index):
        return cells[netlist.instances[index][0]]

    def name(index):
        return netlist.instances[index][1]

    def net_of(index, pin):
        nets = netlist.instances[index][2].get(pin) or []
        return netlist.find(nets[0]) if nets else None

    # Connect drivers and loads
    drivers = {}
    loads = defaultdict(list)
    for bit, direction in netlist.ports.items():
        if direction == "input":
            drivers[netlist.find(bit)] = ("port", bit)
        else:
            loads[netlist.find(bit)].append(("port", bit))
    for index, (master, _, pins) in enumerate(netlist.instances):
        directions = cells[master]["pins"]
        for pin, nets in pins.items():
            if pin not in directions:
                fail(f"{name(index)}: {master} has no pin {pin}")
            for net in nets:
                root = netlist.find(net)
                if directions[pin] != "output":
                    loads[root].append((index, pin))
                elif root in drivers:
                    faults.append(f"net {net} has two drivers, {name(index)} and {drivers[root][1]}")
                else:
                    drivers[root] = (index, pin)

    # Check that every register has scan
    flops = [index for index in range(len(netlist.instances)) if cell_of(index)["role"] == "scan_flop"]
    plain = [index for index in range(len(netlist.instances)) if cell_of(index)["role"] == "register"]
    for index in plain[:LISTED_FAULTS]:
        faults.append(f"{name(index)} ({netlist.instances[index][0]}) is a register without scan")
    if len(plain) > LISTED_FAULTS:
        faults.append(f"{len(plain) - LISTED_FAULTS} more registers without scan")

    # Trace a clock pin back to its port
    clock_cache = {}

    def clock_source(net):
        path = []
        while net not in clock_cache:
            driver = drivers.get(net)
            if driver is None or driver[0] == "port":
                clock_cache[net] = (driver[1] if driver else "an undriven net", False)
                break
            cell = cell_of(driver[0])
            upstream = None
            if cell["role"] in ("buffer", "inverter"):
                upstream = net_of(driver[0], cell["inputs"][0])
            elif cell["role"] == "clock_gate":
                upstream = net_of(driver[0], cell["clock_in"])
            if upstream is None:
                clock_cache[net] = (f"the cell {name(driver[0])}", False)
                break
            path.append((net, cell["role"] == "inverter"))
            net = upstream
        source, inverted = clock_cache[net]
        for step, flips in reversed(path):
            inverted ^= flips
            clock_cache[step] = (source, inverted)
        return source, inverted

    # Find the first stage of each reset synchronizer
    first_stages = set()
    for port in RESET_PORTS:
        if port not in netlist.ports:
            fail(f"the netlist has no port {port}")
        pending = [netlist.find(port)]
        found = []
        while pending:
            net = pending.pop()
            for index, pin in loads[net]:
                if index == "port":
                    continue
                if cell_of(index)["role"] in ("buffer", "inverter"):
                    pending.append(net_of(index, cell_of(index)["outputs"][0]))
                elif cell_of(index)["role"] == "scan_flop" and pin == "D":
                    found.append(index)
        if not found:
            faults.append(f"no flip-flop takes {port} on its D pin, so its synchronizer is not found")
        first_stages.update(found)
        print(f"scan_chains: {port} reaches the D pin of {', '.join(name(index) for index in found)}")

    # Find the scan inputs and scan-out ports that a net reaches through buffers
    def next_stages(net):
        reached = []
        pending = [(net, False, 0)]
        visited = set()
        while pending:
            net, inverted, passed = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for index, pin in loads[net]:
                if index == "port":
                    if pin.startswith("scan_out["):
                        reached.append(("port", pin, inverted, passed))
                    continue
                cell = cell_of(index)
                if cell["role"] in ("buffer", "inverter"):
                    output = net_of(index, cell["outputs"][0])
                    if output is not None:
                        pending.append((output, inverted ^ (cell["role"] == "inverter"), passed + 1))
                elif cell["role"] == "scan_flop" and pin == "SI":
                    reached.append((index, pin, inverted, passed))
        return reached

    # Walk every chain from its scan-in port
    chain_of = {}
    descriptions = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in netlist.ports:
            fail(f"the netlist has no port {port}")
        net = netlist.find(port)
        members = []
        inverted = False
        buffers = 0
        clocks = defaultdict(int)
        broken = None
        while broken is None:
            reached = next_stages(net)
            after = name(members[-1]) if members else port
            if not reached:
                broken = f"chain {chain} is cut after {after}, which reaches no scan input and no scan-out port"
                break
            if len(reached) > 1:
                targets = ", ".join(pin if index == "port" else name(index) for index, pin, _, _ in reached[:4])
                broken = f"chain {chain} forks after {after} into {targets}"
                break
            index, pin, hop_inverted, passed = reached[0]
            inverted ^= hop_inverted
            buffers += passed
            if index == "port":
                if pin != f"scan_out[{chain}]":
                    broken = f"chain {chain} ends on {pin}"
                break
            if index in chain_of:
                broken = f"chain {chain} reaches {name(index)}, which is already on chain {chain_of[index]}"
                break
            chain_of[index] = chain
            members.append(index)
            cell = cell_of(index)
            inverted ^= cell["inverting"]
            source, clock_inverted = clock_source(net_of(index, cell["clock"]))
            if clock_inverted:
                faults.append(f"chain {chain}: {name(index)} takes the falling edge of {source}")
            clocks[source] += 1
            net = net_of(index, cell["output"])
            if net is None:
                broken = f"chain {chain}: the output of {name(index)} is open"

        # Check the chain's clock and its last flip-flop
        clock_text = ", ".join(f"{count} on {source}" for source, count in sorted(clocks.items()))
        if members and set(clocks) != {CHAIN_CLOCKS[chain]}:
            faults.append(f"chain {chain} must hold {CHAIN_CLOCKS[chain]} flip-flops alone, it holds {clock_text}")
        if broken:
            faults.append(broken)
            descriptions.append((chain, len(members), int(inverted), "broken"))
            print(f"scan_chains: chain {chain:2d} broken after {len(members)} flip-flops ({clock_text})")
            continue
        if not members:
            faults.append(f"chain {chain} holds no flip-flop")
            continue
        if members[-1] in first_stages:
            faults.append(f"chain {chain} ends on the synchronizer first stage {name(members[-1])}")
        descriptions.append((chain, len(members), int(inverted), CHAIN_CLOCKS[chain]))
        print(f"scan_chains: chain {chain:2d}, {len(members):5d} flip-flops, "
              f"{'inverting' if inverted else 'non-inverting'}, {', '.join(sorted(clocks))}, "
              f"{buffers} buffers and inverters, ends on {name(members[-1])}")

    # Check that every scan flip-flop is on a chain
    off_chain = [index for index in flops if index not in chain_of]
    for index in off_chain[:LISTED_FAULTS]:
        faults.append(f"{name(index)} is on no chain")
    if len(off_chain) > LISTED_FAULTS:
        faults.append(f"{len(off_chain) - LISTED_FAULTS} more scan flip-flops are on no chain")
    print(f"scan_chains: {len(flops)} scan flip-flops, {len(chain_of)} of them on the chains")

    with open(arguments.output, "w") as handle:
        for chain, length, inverted, clock in descriptions:
            handle.write(f"{chain} {length} {inverted} {clock}\n")

    if faults:
        for fault in faults:
            print(f"scan_chains: {fault}")
        fail(f"{len(faults)} structural faults")
    print("scan_chains: structure ok")


if __name__ == "__main__":
    main()
