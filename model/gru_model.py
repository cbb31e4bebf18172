#!/usr/bin/env python3
# GRU engine reference model

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tables

ROWS = 8
ONE = 16384
MASK64 = (1 << 64) - 1
MASK16 = 0xFFFF

STEP_LIMIT_C4 = 25300


# Rounding and saturation

def rhe(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def sat8(value):
    return max(-128, min(127, value))


def requant(acc, bias, scale, shift):
    return sat16(rhe((acc + bias) * scale, shift))


def pwl(q, base, slope):
    segment = (q >> 11) + 16
    offset = q - (segment - 16) * 2048
    return base[segment] + rhe(slope[segment] * offset, 11)


def sigmoid_pwl(q):
    return pwl(q, tables.SIGMOID_BASE, tables.SIGMOID_SLOPE)


def tanh_pwl(q):
    return pwl(q, tables.TANH_BASE, tables.TANH_SLOPE)


def activation(h):
    return sat8(rhe(h, 8))


def candidate(q_nx, q_nh, r):
    return tanh_pwl(sat16(q_nx + rhe(r * q_nh, 14)))


def blend(n, z, h):
    return sat16(n + rhe(z * (h - n), 14))


# Gate registers

@dataclass(frozen=True)
class Gate:
    scale: int = 1
    shift: int = 0

    def register(self):
        return (self.scale & MASK16) | ((self.shift & 31) << 16)

    @staticmethod
    def from_register(value):
        return Gate(value & MASK16, (value >> 16) & 31)


@dataclass(frozen=True)
class Gates:
    r: Gate = Gate()
    z: Gate = Gate()
    nx: Gate = Gate()
    nh: Gate = Gate()

    def registers(self):
        return [self.r.register(), self.z.register(), self.nx.register(), self.nh.register()]


# Layer and sizes

GATE_NAMES = ("r", "z", "nx", "nh")


@dataclass
class Layer:
    hidden: int
    inputs: int
    Wr: np.ndarray
    Ur: np.ndarray
    Wz: np.ndarray
    Uz: np.ndarray
    Wn: np.ndarray
    Un: np.ndarray
    br: list
    bz: list
    bnx: list
    bnh: list

    def check(self):
        H, X = self.hidden, self.inputs
        if H % 8 or not 8 <= H <= 512 or X % 8 or not 8 <= X <= 256:
            raise ValueError(f"size H={H} X={X} is out of range")
        for name, shape in (("Wr", (H, X)), ("Wz", (H, X)), ("Wn", (H, X)),
                            ("Ur", (H, H)), ("Uz", (H, H)), ("Un", (H, H))):
            matrix = getattr(self, name)
            if matrix.shape != shape or matrix.min() < -128 or matrix.max() > 127:
                raise ValueError(f"{name} is not an INT8 matrix of {shape}")
        for name in ("br", "bz", "bnx", "bnh"):
            values = getattr(self, name)
            if len(values) != H or any(not -2**31 <= v < 2**31 for v in values):
                raise ValueError(f"{name} is not {H} INT32 values")


def groups(hidden, columns):
    for first in range(0, hidden, columns):
        count = min(columns, hidden - first)
        merged = 2 * count <= columns
        passes = ("rz", "nx", "nh") if merged else ("r", "z", "nx", "nh")
        yield first, count, passes


def pass_length(kind, hidden, inputs):
    return {"r": inputs + hidden, "z": inputs + hidden, "rz": inputs + hidden,
            "nx": inputs, "nh": hidden}[kind]


def step_words(hidden, inputs, columns):
    total = 0
    for _, _, passes in groups(hidden, columns):
        for kind in passes:
            length = pass_length(kind, hidden, inputs)
            total += -(-columns // 2) + -(-length * columns // 8)
    return total


def step_cycles(hidden, inputs, columns):
    return sum(pass_length(kind, hidden, inputs)
               for _, _, passes in groups(hidden, columns) for kind in passes)


def step_limit(columns):
    return STEP_LIMIT_C4 * 4 / columns


def has_merged_group(hidden, columns):
    return 2 * (hidden - columns * ((hidden - 1) // columns)) <= columns


# Weight stream

def column_source(kind, first, count, column):
    # Return (neuron, gate) served by one column, or None when unused
    if kind == "rz":
        if column < count:
            return first + column, "r"
        if column < 2 * count:
            return first + column - count, "z"
        return None
    if column < count:
        return first + column, kind
    return None


def column_weights(layer, neuron, gate):
    if gate == "r":
        return np.concatenate((layer.Wr[neuron], layer.Ur[neuron]))
    if gate == "z":
        return np.concatenate((layer.Wz[neuron], layer.Uz[neuron]))
    if gate == "nx":
        return layer.Wn[neuron]
    return layer.Un[neuron]


def column_bias(layer, neuron, gate):
    return {"r": layer.br, "z": layer.bz, "nx": layer.bnx, "nh": layer.bnh}[gate][neuron]


def pack_bytes(values):
    words = []
    for start in range(0, len(values), 8):
        word = 0
        for i, byte in enumerate(values[start:start + 8]):
            word |= (int(byte) & 0xFF) << (8 * i)
        words.append(word)
    return words


def weight_stream(layer, columns):
    layer.check()
    H, X = layer.hidden, layer.inputs
    words = []
    for first, count, passes in groups(H, columns):
        for kind in passes:
            length = pass_length(kind, H, X)
            sources = [column_source(kind, first, count, c) for c in range(columns)]

            # Bias words
            biases = [column_bias(layer, *s) if s else 0 for s in sources]
            biases += [0] * (columns % 2)
            for i in range(0, len(biases), 2):
                words.append((biases[i] & 0xFFFFFFFF) | ((biases[i + 1] & 0xFFFFFFFF) << 32))

            # Weight bytes in (k, column) order
            matrix = np.zeros((length, columns), dtype=np.int64)
            for c, s in enumerate(sources):
                if s:
                    matrix[:, c] = column_weights(layer, *s)
            words += pack_bytes(matrix.reshape(-1))
    return words


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_stream(words, hidden, inputs, columns):
    H, X = hidden, inputs
    if len(words) != step_words(H, X, columns):
        raise ValueError(f"{len(words)} words, expected {step_words(H, X, columns)}")
    zero = lambda rows, cols: np.zeros((rows, cols), dtype=np.int64)
    layer = Layer(H, X, zero(H, X), zero(H, H), zero(H, X), zero(H, H), zero(H, X), zero(H, H),
                  [0] * H, [0] * H, [0] * H, [0] * H)
    position = 0
    for first, count, passes in groups(H, columns):
        for kind in passes:
            length = pass_length(kind, H, X)

            # Unpack biases and bytes of one pass
            bias_words = -(-columns // 2)
            biases = []
            for word in words[position:position + bias_words]:
                biases += [signed(word, 32), signed(word >> 32, 32)]
            position += bias_words
            weight_count = -(-length * columns // 8)
            raw = []
            for word in words[position:position + weight_count]:
                raw += [signed(word >> (8 * i), 8) for i in range(8)]
            position += weight_count
            if any(raw[length * columns:]):
                raise ValueError("padding is not zero")
            matrix = np.array(raw[:length * columns], dtype=np.int64).reshape(length, columns)

            # Scatter used columns back into the layer
            for c in range(columns):
                source = column_source(kind, first, count, c)
                if source is None:
                    if biases[c] or matrix[:, c].any():
                        raise ValueError("unused column is not zero")
                    continue
                neuron, gate = source
                getattr(layer, {"r": "br", "z": "bz", "nx": "bnx", "nh": "bnh"}[gate])[neuron] = biases[c]
                if gate in ("r", "z"):
                    getattr(layer, "W" + gate)[neuron] = matrix[:X, c]
                    getattr(layer, "U" + gate)[neuron] = matrix[X:, c]
                elif gate == "nx":
                    layer.Wn[neuron] = matrix[:, c]
                else:
                    layer.Un[neuron] = matrix[:, c]
            if any(biases[columns:]):
                raise ValueError("bias padding is not zero")
    return layer


# Frames and state words

@dataclass
class Frame:
    active: int
    start: int = 0
    inputs: dict = field(default_factory=dict)
    spare: int = 0

    def header(self):
        return (self.active & 0xFF) | ((self.start & 0xFF) << 8) | (self.spare & ~MASK16 & MASK64)

    def rows(self):
        return [s for s in range(ROWS) if self.active >> s & 1]


def frame_words(frame, inputs):
    words = [frame.header()]
    for block in range(inputs // 8):
        for s in frame.rows():
            words += pack_bytes(frame.inputs[s][8 * block:8 * block + 8])
    return words


def decode_frame(words, inputs):
    header = words[0]
    frame = Frame(header & 0xFF, (header >> 8) & 0xFF, {}, header & ~MASK16)
    rows = frame.rows()
    if len(words) != 1 + inputs // 8 * len(rows):
        raise ValueError("frame length does not match its header")
    for s in rows:
        frame.inputs[s] = [0] * inputs
    position = 1
    for block in range(inputs // 8):
        for s in rows:
            for i in range(8):
                frame.inputs[s][8 * block + i] = signed(words[position] >> (8 * i), 8)
            position += 1
    return frame


def state_words(state, hidden):
    words = []
    for j in range(hidden):
        for half in range(2):
            word = 0
            for r in range(4):
                word |= (state[4 * half + r][j] & MASK16) << (16 * r)
            words.append(word)
    return words


# Utterance counts

@dataclass
class Counters:
    queue_valid: list = field(default_factory=lambda: [False] * ROWS)
    queue_length: list = field(default_factory=lambda: [0] * ROWS)
    remaining: list = field(default_factory=lambda: [0] * ROWS)
    end: int = 0
    queue_empty: bool = False
    step_count: int = 0

    def write_queue(self, row, length):
        self.queue_length[row] = length & MASK16
        self.queue_valid[row] = True

    def step_end(self, active, start):
        for s in range(ROWS):
            if not active >> s & 1:
                continue
            if start >> s & 1:
                length = 0
                if self.queue_valid[s]:
                    length = self.queue_length[s]
                    self.queue_valid[s] = False
                else:
                    self.queue_empty = True
                self.remaining[s] = (length - 1) & MASK16
            else:
                self.remaining[s] = (self.remaining[s] - 1) & MASK16
            if self.remaining[s] == 0:
                self.end |= 1 << s
        self.step_count = (self.step_count + 1) & 0xFFFFFFFF

    def irq_status(self):
        return self.end | (int(self.queue_empty) << 9)

    def queue_status(self):
        return sum(1 << s for s in range(ROWS) if self.queue_valid[s])

    def clear_irq(self):
        self.end = 0
        self.queue_empty = False


# Engine

class Engine:
    def __init__(self, layer):
        layer.check()
        self.layer = layer
        self.state = [[0] * layer.hidden for _ in range(ROWS)]
        self.counters = Counters()
        self.defined = False

    def resize(self, layer):
        # Treat the state as stale after a size change, so every row must start again
        layer.check()
        self.layer = layer
        self.state = [[0] * layer.hidden for _ in range(ROWS)]
        self.defined = False

    def step(self, frame, gates):
        # Return the state-out words of one frame, or [] for an idle step
        layer = self.layer
        H, X = layer.hidden, layer.inputs
        if frame.active == 0:
            return []

        # Old state and activations
        old = []
        for s in range(ROWS):
            active = frame.active >> s & 1
            if active and not frame.start >> s & 1 and not self.defined:
                raise ValueError(f"row {s} continues from a stale state")
            if not active or frame.start >> s & 1:
                old.append([0] * H)
            else:
                old.append(list(self.state[s]))
        x = np.zeros((ROWS, X), dtype=np.int64)
        a = np.zeros((ROWS, H), dtype=np.int64)
        for s in frame.rows():
            x[s] = frame.inputs[s]
            a[s] = [activation(h) for h in old[s]]

        # Accumulators of the four passes
        acc_r = x @ layer.Wr.T + a @ layer.Ur.T
        acc_z = x @ layer.Wz.T + a @ layer.Uz.T
        acc_nx = x @ layer.Wn.T
        acc_nh = a @ layer.Un.T

        # Gate unit
        new = [[0] * H for _ in range(ROWS)]
        for s in frame.rows():
            for j in range(H):
                r = sigmoid_pwl(requant(int(acc_r[s, j]), layer.br[j], gates.r.scale, gates.r.shift))
                z = sigmoid_pwl(requant(int(acc_z[s, j]), layer.bz[j], gates.z.scale, gates.z.shift))
                q_nx = requant(int(acc_nx[s, j]), layer.bnx[j], gates.nx.scale, gates.nx.shift)
                q_nh = requant(int(acc_nh[s, j]), layer.bnh[j], gates.nh.scale, gates.nh.shift)
                n = candidate(q_nx, q_nh, r)
                new[s][j] = blend(n, z, old[s][j])

        # Commit state and counts
        self.state = new
        self.defined = True
        self.counters.step_end(frame.active, frame.start)
        return state_words(new, H)


# Self-checks

def selfcheck():
    results = []

    def expect(name, got, want):
        results.append(got == want)
        print(f"selfcheck: {name}: {got} {'ok' if got == want else 'FAIL, expected ' + str(want)}")

    expect("W(128,128,4)", step_words(128, 128, 4), 12544)
    expect("cycles(128,128,4)", step_cycles(128, 128, 4), 24576)
    expect("cycles(128,128,6)", step_cycles(128, 128, 6), 16640)
    expect("cycles(128,128,6) under limit", step_cycles(128, 128, 6) < step_limit(6), True)
    expect("C=6 H=128 merged", has_merged_group(128, 6), True)
    expect("C=4 H=128 merged", has_merged_group(128, 4), False)
    expect("sigmoid table ends", (tables.SIGMOID_BASE[0], tables.SIGMOID_BASE[16]), (5, 8192))
    expect("tanh table ends", (tables.TANH_BASE[0], tables.TANH_BASE[16]), (-16384, 0))
    for columns in range(3, 7):
        expect(f"C={columns} within limit at 128",
               step_cycles(128, 128, columns) <= step_limit(columns), True)
    failed = results.count(False)
    print(f"selfcheck: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="GRU engine reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("words", "cycles"):
        sub = commands.add_parser(name, help=f"print step {name} for H X C")
        sub.add_argument("hidden", type=int)
        sub.add_argument("inputs", type=int)
        sub.add_argument("columns", type=int)
    commands.add_parser("selfcheck", help="check the step word and cycle figures")
    sub = commands.add_parser("verify", help="recompute a case's expected words from its files")
    sub.add_argument("case", help="path prefix of the case, e.g. tests/cases/workload")
    args = parser.parse_args()

    if args.command == "words":
        print(step_words(args.hidden, args.inputs, args.columns))
    elif args.command == "cycles":
        cycles = step_cycles(args.hidden, args.inputs, args.columns)
        print(f"{cycles} cycles, limit {step_limit(args.columns):.0f}")
    elif args.command == "selfcheck":
        return selfcheck()
    elif args.command == "verify":
        import casefiles
        return casefiles.verify(args.case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
