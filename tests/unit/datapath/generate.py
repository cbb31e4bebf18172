#!/usr/bin/env python3
# Datapath unit test vectors

import argparse
import math
import random
import re
from pathlib import Path

ROWS = 8
MAX_COLUMNS = 6
PASS_R, PASS_Z, PASS_RZ, PASS_NX, PASS_NH = range(5)
KIND_NAMES = {PASS_R: "r", PASS_Z: "z", PASS_RZ: "rz", PASS_NX: "nx", PASS_NH: "nh"}

# Sum of row s, column c on its port, counted from the last k-step at row 0
SUM_DELAY = 3


def rhe(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def table(function):
    base = [math.floor(function((i - 16) / 2) * 16384 + 0.5) for i in range(33)]
    slope = [base[i + 1] - base[i] for i in range(32)]
    return base[:32], slope


def sigmoid(x):
    return 1.0 / (1.0 + math.exp(-x))


SIGMOID = table(sigmoid)
TANH = table(math.tanh)


def pwl(value, tables):
    base, slope = tables
    segment = (value >> 11) + 16
    offset = value - (segment - 16) * 2048
    return base[segment] + rhe(slope[segment] * offset, 11)


def requant(total, gate):
    scale, shift = gate
    return saturate(rhe(total * scale, shift), 16)


def read_rtl_tables(path):
    # Parse the four localparam arrays of the table package
    text = Path(path).read_text()
    found = {}
    for name in ("SIGMOID_BASE", "SIGMOID_SLOPE", "TANH_BASE", "TANH_SLOPE"):
        body = re.search(name + r"\s*\[32\]\s*=\s*'\{(.*?)\}", text, re.S).group(1)
        values = []
        for item in body.split(","):
            match = re.fullmatch(r"\s*(-?)\s*16's?d(\d+)\s*", item)
            values.append(int(match.group(2)) * (-1 if match.group(1) else 1))
        found[name] = values
    return found


class Schedule:
    def __init__(self, columns, rng):
        self.columns = columns
        self.rng = rng
        self.cycle = 0
        self.slots = {}
        self.descs = {}
        self.holds = {}
        self.sums = []
        self.writes = []
        self.aborted = 0

    def issue(self, pass_steps, bubble_rate, complete):
        # Place k-steps one a cycle at row 0, with bubbles between them
        issue_cycles = []
        for k, (acts, weights) in enumerate(pass_steps):
            while self.rng.random() < bubble_rate:
                self.cycle += 1
            first = k == 0
            last = complete and k == len(pass_steps) - 1
            for s in range(ROWS):
                self.slots.setdefault(self.cycle + s, {})[("row", s)] = (acts[s], first, last)
            for c in range(self.columns):
                self.slots.setdefault(self.cycle + c, {})[("weight", c)] = weights[c]
            issue_cycles.append(self.cycle)
            self.cycle += 1
        return issue_cycles


def int8(rng):
    if rng.random() < 0.02:
        return rng.choice((-128, 127))
    return rng.randint(-128, 127)


def gate_setting(rng):
    scale = rng.choice((0, 0xFFFF, 1)) if rng.random() < 0.1 else rng.randint(0, 0xFFFF)
    shift = rng.randint(0, 31) if rng.random() < 0.2 else rng.randint(14, 23)
    return scale, shift


def bias_value(rng):
    if rng.random() < 0.1:
        return rng.randint(-(1 << 31), (1 << 31) - 1)
    return rng.randint(-(1 << 17), 1 << 17)


def pack_desc(kind, neuron, count, group_odd, gate_a, gate_b, active, buffer, last, bias):
    value = kind
    value = (value << 9) | neuron
    value = (value << 3) | count
    value = (value << 1) | group_odd
    for scale, shift in (gate_a, gate_b):
        value = (value << 16) | scale
        value = (value << 5) | shift
    value = (value << 8) | active
    value = (value << 1) | buffer
    value = (value << 1) | last
    for c in reversed(range(MAX_COLUMNS)):
        value = (value << 32) | (bias[c] & 0xFFFFFFFF)
    return value


def run_pass(schedule, rng, kind, steps, bubble_rate, desc_fields):
    columns = schedule.columns
    heavy = rng.random() < 0.05
    pass_steps = []
    for _ in range(steps):
        if heavy:
            acts = [-128] * ROWS
            weights = [-128] * columns
        else:
            acts = [int8(rng) for _ in range(ROWS)]
            weights = [int8(rng) for _ in range(columns)]
        pass_steps.append((acts, weights))

    # Sometimes abort a pass first, which must leave no trace
    if rng.random() < 0.05:
        schedule.aborted += 1
        schedule.issue(pass_steps[: rng.randint(1, steps - 1)], bubble_rate, False)

    issue_cycles = schedule.issue(pass_steps, bubble_rate, True)
    last_cycle = issue_cycles[-1]
    schedule.descs[last_cycle] = pack_desc(kind, **desc_fields)

    sums = [[sum(a[s] * w[c] for a, w in pass_steps) for c in range(columns)] for s in range(ROWS)]
    for s in range(ROWS):
        for c in range(columns):
            schedule.sums.append((last_cycle + s + c + SUM_DELAY, c, s, sums[s][c] & 0xFFFFFFFF))
    return sums, issue_cycles


def run_step(schedule, rng, hidden, inputs, group_base):
    columns = schedule.columns
    gates = {name: gate_setting(rng) for name in ("r", "z", "nx", "nh")}
    active = rng.randint(0, 255) if rng.random() < 0.8 else 0xFF
    buffer = rng.randint(0, 1)
    bubble_rate = rng.choice((0.0, 0.0, 0.1, 0.5))
    groups = (hidden + columns - 1) // columns

    for group in range(groups):
        first_neuron = group * columns
        count = min(columns, hidden - first_neuron)
        merged = 2 * count <= columns
        group_odd = (group_base + group) & 1
        garbage = (rng.randint(0, 0xFFFF), rng.randint(0, 31))

        def fields(gate_a, gate_b, bias, last=0):
            return dict(neuron=first_neuron, count=count, group_odd=group_odd, gate_a=gate_a,
                        gate_b=gate_b, active=active, buffer=buffer, last=last, bias=bias)

        def biases():
            return [bias_value(rng) for _ in range(MAX_COLUMNS)]

        reset_gate = [[0] * ROWS for _ in range(count)]
        update_gate = [[0] * ROWS for _ in range(count)]

        # Reset and update gates
        if merged:
            bias = biases()
            sums, _ = run_pass(schedule, rng, PASS_RZ, inputs + hidden, bubble_rate,
                               fields(gates["r"], gates["z"], bias))
            for j in range(count):
                for s in range(ROWS):
                    reset_gate[j][s] = pwl(requant(sums[s][j] + bias[j], gates["r"]), SIGMOID)
                    update_gate[j][s] = pwl(requant(sums[s][j + count] + bias[j + count], gates["z"]), SIGMOID)
        else:
            for kind, name, store in ((PASS_R, "r", reset_gate), (PASS_Z, "z", update_gate)):
                bias = biases()
                sums, _ = run_pass(schedule, rng, kind, inputs + hidden, bubble_rate,
                                   fields(gates[name], garbage, bias))
                for j in range(count):
                    for s in range(ROWS):
                        store[j][s] = pwl(requant(sums[s][j] + bias[j], gates[name]), SIGMOID)

        # Input part of the candidate
        bias = biases()
        sums, _ = run_pass(schedule, rng, PASS_NX, inputs, bubble_rate, fields(gates["nx"], garbage, bias))
        candidate_input = [[requant(sums[s][j] + bias[j], gates["nx"]) for s in range(ROWS)] for j in range(count)]

        # State part, with the old state captured while the pass issues
        old_state = [[rng.randint(-32768, 32767) if rng.random() < 0.9 else 0 for _ in range(ROWS)]
                     for _ in range(count)]
        bias = biases()
        last = int(group == groups - 1)
        sums, issue_cycles = run_pass(schedule, rng, PASS_NH, hidden, bubble_rate,
                                      fields(gates["nh"], garbage, bias, last))
        window = list(range(issue_cycles[0], issue_cycles[-1] + 1))
        for j, cycle in enumerate(sorted(rng.sample(window, count))):
            word = sum((old_state[j][s] & 0xFFFF) << (16 * s) for s in range(ROWS))
            schedule.holds[cycle] = (group_odd, j, word)

        for j in range(count):
            word = 0
            for s in range(ROWS):
                if not (active >> s) & 1:
                    continue
                requantized = requant(sums[s][j] + bias[j], gates["nh"])
                t = saturate(candidate_input[j][s] + rhe(reset_gate[j][s] * requantized, 14), 16)
                n = pwl(t, TANH)
                h = old_state[j][s]
                new = saturate(n + rhe(update_gate[j][s] * (h - n), 14), 16)
                word |= (new & 0xFFFF) << (16 * s)
            base = issue_cycles[-1] + (ROWS - 1) + j + SUM_DELAY
            schedule.writes.append((base, first_neuron + j, buffer, last and j == count - 1, word))

    return groups


def stimulus_line(schedule, cycle):
    slot = schedule.slots.get(cycle, {})
    acts = valid = first = last = 0
    for s in range(ROWS):
        entry = slot.get(("row", s))
        if entry is not None:
            act, is_first, is_last = entry
            acts |= (act & 0xFF) << (8 * s)
            valid |= 1 << s
            first |= int(is_first) << s
            last |= int(is_last) << s
    weights = 0
    for c in range(schedule.columns):
        weights |= (slot.get(("weight", c), 0) & 0xFF) << (8 * c)
    desc = schedule.descs.get(cycle)
    hold = schedule.holds.get(cycle)

    value = 0
    if hold is not None:
        bank, lane, word = hold
        value = (((word << 3) | lane) << 1 | bank) << 1 | 1
    value = (value << 1) | (desc is not None)
    value = (value << 260) | (desc or 0)
    value = (value << 48) | weights
    value = (value << 8) | last
    value = (value << 8) | first
    value = (value << 8) | valid
    value = (value << 64) | acts
    return f"{value:0133x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--columns", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=12)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Check the table package against the formula
    rtl_tables = read_rtl_tables(arguments.tables)
    expected_tables = {"SIGMOID_BASE": SIGMOID[0], "SIGMOID_SLOPE": SIGMOID[1],
                       "TANH_BASE": TANH[0], "TANH_SLOPE": TANH[1]}
    bad = [name for name in expected_tables if rtl_tables[name] != expected_tables[name]]
    print(("FAIL" if bad else "PASS") + " pwl tables " + (" ".join(bad) or "match the formula"))

    rng = random.Random(arguments.seed * 1000 + arguments.columns)
    schedule = Schedule(arguments.columns, rng)
    group_base = 0
    for step in range(arguments.steps):
        # Mix shortest passes, odd hidden sizes for merged groups, and longer ones
        inputs = rng.choice((8, 8, 16, 24))
        hidden = rng.choice((8, 8, 9, 10, 13, 16, 17, 24, 26))
        group_base += run_step(schedule, rng, hidden, inputs, group_base)
        if rng.random() < 0.3:
            schedule.cycle += rng.randint(0, 40)
    kinds = sorted({(d >> 257) for d in schedule.descs.values()})

    cycles = max(schedule.slots) + 1
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "stimulus.hex", "w") as handle:
        for cycle in range(cycles):
            handle.write(stimulus_line(schedule, cycle) + "\n")
    with open(out / "sums.hex", "w") as handle:
        for cycle, column, row, value in sorted(schedule.sums):
            handle.write(f"{cycle:08x}{column:02x}{row:02x}{value:08x}\n")
    with open(out / "writes.hex", "w") as handle:
        for base, address, buffer, last, word in sorted(schedule.writes):
            handle.write(f"{base:08x}{address:04x}{buffer:01x}{int(last):01x}{word:032x}\n")
    with open(out / "counts.hex", "w") as handle:
        handle.write(f"{cycles:08x}\n{len(schedule.sums):08x}\n{len(schedule.writes):08x}\n")

    print(f"generated C={arguments.columns}: {cycles} cycles, {len(schedule.descs)} passes "
          f"({', '.join(KIND_NAMES[k] for k in kinds)}), {schedule.aborted} aborted, {len(schedule.sums)} sums, "
          f"{len(schedule.writes)} writes")


if __name__ == "__main__":
    main()
