#!/usr/bin/env python3
# Testbench case generator

import argparse
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from casefiles import Case
from gru_model import (ROWS, Frame, Gate, Gates, Layer, activation, blend, candidate, has_merged_group, requant,
                       sigmoid_pwl)


class Random:
    # Use splitmix64 so that the cases never depend on the Python or numpy version
    def __init__(self, seed):
        self.value = seed & (2**64 - 1)

    def next(self):
        self.value = (self.value + 0x9E3779B97F4A7C15) & (2**64 - 1)
        z = self.value
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & (2**64 - 1)
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & (2**64 - 1)
        return z ^ (z >> 31)

    def below(self, limit):
        return self.next() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def int8(self):
        # Draw a bell-shaped INT8 value with a few full-scale extremes
        if self.below(64) == 0:
            return (-128, 127)[self.below(2)]
        return max(-128, min(127, sum(self.between(-32, 32) for _ in range(4))))

    def int8_array(self, shape):
        count = int(np.prod(shape))
        return np.array([self.int8() for _ in range(count)], dtype=np.int64).reshape(shape)


def random_layer(random, hidden, inputs, bias_range=1 << 17):
    matrix = random.int8_array
    bias = lambda: [random.between(-bias_range, bias_range) for _ in range(hidden)]
    return Layer(hidden, inputs,
                 matrix((hidden, inputs)), matrix((hidden, hidden)),
                 matrix((hidden, inputs)), matrix((hidden, hidden)),
                 matrix((hidden, inputs)), matrix((hidden, hidden)),
                 bias(), bias(), bias(), bias())


def random_inputs(random, inputs, rows):
    return {s: [random.int8() for _ in range(inputs)] for s in range(ROWS) if rows >> s & 1}


def fit_gate(values, target):
    # Pick the largest shift whose scale still fits in 16 bits
    rms = math.sqrt(sum(v * v for v in values) / len(values)) or 1.0
    for shift in range(31, -1, -1):
        scale = round(target * 2**shift / rms)
        if scale <= 0xFFFF:
            return Gate(max(1, scale), shift)
    return Gate(0xFFFF, 0)


def calibrate(layer, frame, state_scale=4096):
    # Fit each gate to a Q3.12 spread of about two for r and z and 1.5 for the candidate
    x = np.array([frame.inputs[s] for s in frame.rows()], dtype=np.int64)
    h = np.full((len(x), layer.hidden), state_scale, dtype=np.int64)
    a = np.vectorize(activation)(h) * np.sign(np.arange(layer.hidden) % 3 - 1)
    sums = {
        "r": x @ layer.Wr.T + a @ layer.Ur.T + np.array(layer.br),
        "z": x @ layer.Wz.T + a @ layer.Uz.T + np.array(layer.bz),
        "nx": x @ layer.Wn.T + np.array(layer.bnx),
        "nh": a @ layer.Un.T + np.array(layer.bnh),
    }
    targets = {"r": 8192, "z": 8192, "nx": 6144, "nh": 6144}
    return Gates(*[fit_gate([int(v) for v in sums[g].reshape(-1)], targets[g])
                   for g in ("r", "z", "nx", "nh")])


def steady_case(name, columns, seed, hidden, inputs, frames, active=0xFF, note=""):
    random = Random(seed)
    layer = random_layer(random, hidden, inputs)
    case = Case(name, columns, [layer], note)
    first = Frame(active, active, random_inputs(random, inputs, active))
    gates = calibrate(layer, first)
    case.add(first, gates=gates)
    for index in range(1, frames):
        case.add(Frame(active, 0, random_inputs(random, inputs, active)), check=index == frames - 1)
    return case


# Cases

def workload(columns):
    return steady_case("workload", columns, 1, 128, 128, 4,
                       note="sustained H = X = 128 with all rows active")


def small(columns):
    random = Random(2)
    layer = random_layer(random, 8, 8)
    case = Case("small", columns, [layer], "X = H = 8, state read right after its write-back")
    first = Frame(0xFF, 0xFF, random_inputs(random, 8, 0xFF))
    case.add(first, gates=calibrate(layer, first))

    # Restart two rows mid-run
    for index in range(1, 6):
        start = 0x24 if index == 3 else 0
        case.add(Frame(0xFF, start, random_inputs(random, 8, 0xFF)), check=index == 5)
    return case


def x8h256(columns):
    return steady_case("x8h256", columns, 3, 256, 8, 3,
                       note="X = 8, H = 256, state SRAM write-back under a continuous read")


def large(columns):
    return steady_case("large", columns, 4, 512, 256, 2, active=0x85,
                       note="largest sizes, H = 512 and X = 256, rows 0, 2 and 7")


def shortpass(columns):
    return steady_case("shortpass", columns, 5, 16, 8, 6,
                       note="X = 8, H = 16, shortest passes back to back")


def gatechange(columns):
    random = Random(6)
    layer = random_layer(random, 16, 16)
    case = Case("gatechange", columns, [layer], "gate registers rewritten between steps")
    first = Frame(0xFF, 0xFF, random_inputs(random, 16, 0xFF))
    base = calibrate(layer, first)
    halved = Gates(*[Gate(g.scale, min(31, g.shift + 1)) for g in (base.r, base.z, base.nx, base.nh)])
    doubled = Gates(*[Gate(g.scale, max(0, g.shift - 1)) for g in (base.r, base.z, base.nx, base.nh)])
    plan = [(base, False), (None, False), (halved, True), (None, False), (doubled, True), (None, False)]
    for index, (gates, sync) in enumerate(plan):
        frame = first if index == 0 else Frame(0xFF, 0, random_inputs(random, 16, 0xFF))
        case.add(frame, gates=gates, sync=sync, check=index == len(plan) - 1)
    return case


def corners(columns):
    random = Random(7)
    layer = random_layer(random, 8, 8)

    # Drive full-scale weights and INT32 bias extremes into a few neurons
    layer.Wr[0, :] = -128
    layer.Ur[0, :] = -128
    layer.Wz[1, :] = 127
    layer.Wn[2, :] = -128
    layer.Un[3, :] = 127
    layer.br[0] = -2**31
    layer.bz[1] = 2**31 - 1
    layer.bnx[2] = -2**31
    layer.bnh[3] = 2**31 - 1
    layer.br[4] = 2**31 - 1
    layer.bnx[5] = -2**31 + 1
    case = Case("corners", columns, [layer], "saturation, 33-bit sums and extreme scale and shift")
    settings = [
        Gates(Gate(0xFFFF, 0), Gate(0xFFFF, 31), Gate(1, 31), Gate(0x8000, 16)),
        Gates(Gate(0, 5), Gate(0xFFFF, 20), Gate(0xFFFF, 0), Gate(1, 0)),
        Gates(Gate(0x5555, 19), Gate(0xAAAA, 21), Gate(0x7FFF, 18), Gate(0xFFFF, 17)),
        Gates(Gate(1, 1), Gate(3, 2), Gate(0xFFFF, 31), Gate(0xFFFF, 24)),
    ]
    for index, gates in enumerate(settings):
        inputs = {s: [(-128, 127, random.int8())[random.below(3)] for _ in range(8)] for s in range(ROWS)}
        start = 0xFF if index == 0 else 0
        case.add(Frame(0xFF, start, inputs), gates=gates, sync=index > 0,
                 check=index == len(settings) - 1)
    return case


def utterances(columns):
    random = Random(8)
    layer = random_layer(random, 16, 16)
    case = Case("utterances", columns, [layer], "utterance counts, idle rows and idle steps")
    gates = calibrate(layer, Frame(0xFF, 0xFF, random_inputs(Random(9), 16, 0xFF)))

    # Row sets, starts, queue writes, header spare bits and idle gaps per frame
    plan = [
        (0x1F, 0x1F, {0: 3, 1: 1, 2: 5, 3: 2, 4: 4}, 0, 0),
        (0x3F, 0x62, {1: 2, 5: 2}, 0xA5A5_0000_0000_0000, 0),
        (0x00, 0xFF, {}, 0, 0),
        (0x37, 0x00, {3: 3, 6: 7}, 0x0000_0001_0000_0000, 2),
        (0x5C, 0x48, {6: 2}, 0, 0),
        (0xCD, 0x81, {7: 1}, 0, 0),
        (0x00, 0x00, {}, 0, 1),
        (0x89, 0x00, {}, 0xFFFF_FFFF_FFFF_0000, 0),
        (0xFF, 0x7E, {1: 1, 2: 2, 3: 3, 4: 4, 5: 5, 6: 6}, 0, 0),
        (0xFF, 0x00, {}, 0, 0),
        (0xFF, 0x01, {0: 0}, 0, 3),
        (0x10, 0x00, {}, 0, 0),
    ]
    for index, (active, start, queues, spare, gap) in enumerate(plan):
        frame = Frame(active, start, random_inputs(random, 16, active), spare)
        case.add(frame, gates=gates if index == 0 else None, queues=queues, sync=True,
                 check=active != 0, gap=gap)
    return case


def sizechange(columns):
    random = Random(10)
    before = random_layer(random, 16, 16)
    after = random_layer(random, 16, 32)
    case = Case("sizechange", columns, [before, after], "X changes from 16 to 32 between utterances")
    first = Frame(0xFF, 0xFF, random_inputs(random, 16, 0xFF))
    case.add(first, gates=calibrate(before, first), queues={s: 3 for s in range(ROWS)})
    case.add(Frame(0xFF, 0, random_inputs(random, 16, 0xFF)))
    case.add(Frame(0xFF, 0, random_inputs(random, 16, 0xFF)), check=True)

    # Start every row again at the new size
    first = Frame(0xFF, 0xFF, random_inputs(random, 32, 0xFF))
    case.add(first, segment=1, sync=True, gates=calibrate(after, first), queues={s: 2 for s in range(ROWS)})
    case.add(Frame(0xFF, 0, random_inputs(random, 32, 0xFF)), segment=1, check=True)
    return case


def rounding_patterns(shift):
    # Name the remainders below the shift that must round one way, each with its low result bit
    half = (1 << shift) >> 1
    remainder = lambda p: p % (1 << shift)
    low = lambda p: p >> shift & 1
    patterns = {}
    if shift >= 1:
        patterns["tie to even"] = lambda p: remainder(p) == half and not low(p)
        patterns["tie to odd"] = lambda p: remainder(p) == half and low(p)
        patterns["tie below set bits"] = lambda p: remainder(p) == half and (p >> shift) % 8 == 6
    if shift >= 2:
        patterns["top sticky bit"] = lambda p: remainder(p) == half + half // 2 and not low(p)
        patterns["just below half"] = lambda p: (0 < remainder(p) < half
                                                and remainder(p) + (remainder(p) & -remainder(p)) == half)
    if shift >= 3:
        patterns["low sticky bit"] = lambda p: (0 < remainder(p) - half < half // 2 and not low(p)
                                               and (remainder(p) - half) & (remainder(p) - half - 1) == 0)
    return patterns


def rounding(columns):
    # Feed each lane's requantizer ties and near-ties at every shift through the nx pass
    random = Random(12)
    hidden = inputs = 8
    zero = lambda: np.zeros((hidden, hidden), dtype=np.int64)
    biases = [0 if (j // columns) % 2 == 0 else 1 << 15 for j in range(hidden)]
    layer = Layer(hidden, inputs, zero(), zero(), zero(), zero(), np.eye(hidden, dtype=np.int64), zero(),
                  [2**31 - 1] * hidden, [-2**31] * hidden, biases, [0] * hidden)
    case = Case("rounding", columns, [layer], "requantizer rounding at every shift")

    # Saturate r high and z low and keep q_nh at 0, so that h' follows q_nx one for one
    reset_gate = sigmoid_pwl(32767)
    update_gate = sigmoid_pwl(-32768)
    new_state = lambda q: blend(candidate(q, 0, reset_gate), update_gate, 0)

    def visible(q):
        return all(new_state(q + d) != new_state(q) for d in (-1, 1) if -32768 <= q + d <= 32767)

    def choices(shift, scale):
        found = {}
        for name, test in rounding_patterns(shift).items():
            for bias in sorted(set(biases)):
                for x in range(-128, 128):
                    if test((x + bias) * scale) and visible(requant(x, bias, scale, shift)):
                        found.setdefault(name, []).append((bias, x))
        return found

    # Pick scales per shift until every pattern has been seen, then the saturating round-up once
    scales = sorted({m << e for m in (1, 3) for e in range(16) if m << e <= 0xFFFF})
    plan = []
    for shift in range(32):
        wanted = set(rounding_patterns(shift))
        options = {scale: choices(shift, scale) for scale in scales}
        while True:
            scale = max(scales, key=lambda s: (len(wanted & set(options[s])), -s))
            if plan and plan[-1][0] == shift and not wanted & set(options[scale]):
                break
            plan.append((shift, scale, {name: options[scale][name] for name in wanted & set(options[scale])}))
            wanted -= set(options[scale])
            if not wanted:
                break
        if wanted:
            print(f"gen_cases: rounding: shift {shift} cannot show {', '.join(sorted(wanted))}")
    limit = [(bias, x) for bias in set(biases) for x in range(-128, 128)
             if requant(x, bias, 0xFFFF, 16) == 32767 and (x + bias) * 0xFFFF >> 16 == 32767]
    plan.append((16, 0xFFFF, {"round up at the limit": limit}))

    # Place each pattern in one row of every lane, other rows random
    for index, (shift, scale, chosen) in enumerate(plan):
        inputs_of = {s: [random.int8() for _ in range(inputs)] for s in range(ROWS)}
        for lane in range(columns):
            neurons = [j for j in range(hidden) if j % columns == lane]
            free = {j: [(s + lane) % ROWS for s in range(ROWS)] for j in neurons}
            for name in sorted(chosen):
                usable = [(b, x) for b, x in chosen[name] if any(biases[j] == b and free[j] for j in neurons)]
                if not usable:
                    continue
                bias, x = usable[random.below(len(usable))]
                neuron = next(j for j in neurons if biases[j] == bias and free[j])
                inputs_of[free[neuron].pop(0)][neuron] = x
        gates = Gates(Gate(0xFFFF, shift), Gate(0xFFFF, shift), Gate(scale, shift), Gate(1, shift))
        case.add(Frame(0xFF, 0xFF, inputs_of), gates=gates, sync=index > 0, check=index == len(plan) - 1)
    return case


MERGED_SIZES = {3: (16, 8), 5: (16, 16), 6: (32, 16)}


def merged(columns):
    hidden, inputs = MERGED_SIZES[columns]
    return steady_case("merged", columns, 11, hidden, inputs, 4,
                       note=f"H = {hidden}, X = {inputs}, last group runs r and z in one pass")


CASES = [workload, small, x8h256, large, shortpass, utterances, sizechange, gatechange, corners, rounding, merged]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--columns", type=int, default=4, help="array column count C (3 to 6)")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    args = parser.parse_args()
    if not 3 <= args.columns <= 6:
        parser.error("C must be 3 to 6")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for make in CASES:
        name = make.__name__
        if args.names and name not in args.names:
            continue
        if name == "merged" and args.columns not in MERGED_SIZES:
            print(f"gen_cases: merged: skipped, no H has a merged group at C = {args.columns}")
            for stale in out.glob("merged.*.hex"):
                stale.unlink()
            continue

        # Build, run and write one case
        case = make(args.columns).build()
        sizes = case.write(out)
        total = sum((out / f"{name}.{kind}.hex").stat().st_size for kind in sizes)
        layer = case.layers[-1]
        merged_note = ", merged last group" if has_merged_group(layer.hidden, args.columns) else ""
        print(f"gen_cases: {name}: {len(case.records)} frames, {sizes['weights']} weight words, "
              f"{sizes['frames']} frame words, {sizes['expect']} state words, "
              f"{total / 1024:.0f} KiB{merged_note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
