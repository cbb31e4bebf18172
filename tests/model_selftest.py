#!/usr/bin/env python3
# Reference model self-test

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from gru_model import (
    Counters, Engine, Frame, Gate, Gates, Layer, activation, blend, candidate, frame_words,
    requant, rhe, sat8, sat16, sigmoid_pwl, step_words, tanh_pwl, weight_stream,
)

passed = 0
failed = 0


def check(name, got, want):
    global passed, failed
    if got == want:
        passed += 1
        print(f"  ok    {name}")
    else:
        failed += 1
        print(f"  FAIL  {name}: got {got}, expected {want}")


def zero_layer(hidden, inputs):
    zero = lambda rows, cols: np.zeros((rows, cols), dtype=np.int64)
    return Layer(hidden, inputs, zero(hidden, inputs), zero(hidden, hidden), zero(hidden, inputs),
                 zero(hidden, hidden), zero(hidden, inputs), zero(hidden, hidden),
                 [0] * hidden, [0] * hidden, [0] * hidden, [0] * hidden)


# Rounding and saturation
print("rounding and saturation")
check("rhe(5, 1) half, even quotient", rhe(5, 1), 2)
check("rhe(7, 1) half, odd quotient", rhe(7, 1), 4)
check("rhe(-5, 1) half, odd quotient", rhe(-5, 1), -2)
check("rhe(-7, 1) half, even quotient", rhe(-7, 1), -4)
check("rhe(-6, 2)", rhe(-6, 2), -2)
check("rhe(11, 2) above half", rhe(11, 2), 3)
check("rhe(-9, 2) below half", rhe(-9, 2), -2)
check("rhe(-7, 0)", rhe(-7, 0), -7)
check("rhe(2^47 + 2^30, 31)", rhe(2**47 + 2**30, 31), 65536)
check("sat16(40000)", sat16(40000), 32767)
check("sat16(-40000)", sat16(-40000), -32768)
check("sat8(-129)", sat8(-129), -128)
check("sat8(127)", sat8(127), 127)

# Requantizer
print("requantizer")
check("requant(1000, 24, 3, 4)", requant(1000, 24, 3, 4), 192)
check("requant(-3, 0, 1, 1)", requant(-3, 0, 1, 1), -2)
check("requant 33-bit sum saturates", requant(2**31 - 1, 2**31 - 1, 65535, 0), 32767)
check("requant 33-bit sum, 49-bit product", requant(-100, -2**31, 32767, 31), -32767)

# Piecewise-linear functions
print("piecewise-linear functions")
check("sigmoid(0) segment edge", sigmoid_pwl(0), 8192)
check("sigmoid(2048) segment edge", sigmoid_pwl(2048), 10198)
check("sigmoid(1024) mid-segment", sigmoid_pwl(1024), 9195)
check("sigmoid(-1) end of segment", sigmoid_pwl(-1), 8191)
check("sigmoid(-32768)", sigmoid_pwl(-32768), 5)
check("tanh(-2048) segment edge", tanh_pwl(-2048), -7571)
check("tanh(1024) mid-segment tie", tanh_pwl(1024), 3786)
check("tanh(32767)", tanh_pwl(32767), 16384)
check("tanh(8128)", tanh_pwl(8128), 15765)

# Activation, candidate and blend
print("activation, candidate and blend")
check("a(16384)", activation(16384), 64)
check("a(128) tie to even", activation(128), 0)
check("a(384) tie to even", activation(384), 2)
check("a(-128) tie to even", activation(-128), 0)
check("a(32767) saturates", activation(32767), 127)
check("candidate(4096, 4096, 8192)", candidate(4096, 4096, 8192), 14830)
check("blend(1000, 8192, 3000)", blend(1000, 8192, 3000), 2000)
check("blend(-16384, 16384, 16384)", blend(-16384, 16384, 16384), 16384)

# Weight stream layout
print("weight stream")
check("W(128, 128, 4)", step_words(128, 128, 4), 12544)
check("W(8, 8, 4)", step_words(8, 8, 4), 64)
check("W(8, 8, 6) with merged group", step_words(8, 8, 6), 81)
layer = zero_layer(8, 8)
layer.br[0], layer.br[1] = -1, 0x12345678
layer.Wr[0, 0], layer.Wr[1, 0], layer.Wr[3, 0], layer.Wr[0, 1] = 1, 2, -1, 5
words = weight_stream(layer, 4)
check("r bias word 0", words[0], 0x12345678_FFFFFFFF)
check("r weight word 0", words[2], 0x05_FF_00_02_01)
layer = zero_layer(8, 8)
layer.br[6], layer.br[7], layer.bz[6] = 6, 7, -6
layer.Wr[6, 0], layer.Wz[6, 0], layer.Wz[7, 0] = 3, 4, -2
words = weight_stream(layer, 6)
check("rz bias words", words[48:51], [0x7_00000006, 0xFFFFFFFA, 0])
check("rz weight word 0", words[51], 0xFE_04_00_03)

# Frame and utterance counts
print("frames and utterance counts")
frame = Frame(0x0A, 0x02, {1: list(range(16)), 3: list(range(-16, 0))})
words = frame_words(frame, 16)
check("frame length", len(words), 5)
check("frame header", words[0], 0x020A)
check("frame block 1 row 1", words[3], 0x0F0E0D0C0B0A0908)
check("frame block 0 row 3", words[2], 0xF7F6F5F4F3F2F1F0)
counters = Counters()
counters.write_queue(2, 2)
counters.step_end(0x05, 0x05)
check("start with and without a queued length", (counters.remaining[0], counters.remaining[2]), (65535, 1))
check("empty queue flagged", counters.irq_status(), 0x200)
counters.clear_irq()
counters.step_end(0x04, 0)
check("count reaches zero", (counters.remaining[2], counters.irq_status()), (0, 0x04))

# Tiny GRU steps
print("GRU step, H = X = 8")
layer = zero_layer(8, 8)
layer.Wn[:, :] = np.eye(8, dtype=np.int64)
layer.Un[:, :] = np.eye(8, dtype=np.int64)
gates = Gates(Gate(1, 0), Gate(1, 0), Gate(4096, 6), Gate(4096, 6))
engine = Engine(layer)
x = [0, 32, 64, -64, 127, -128, 16, 1]
state = engine.step(Frame(0x21, 0x21, {0: x, 5: x}), gates)
check("step 1 row 0", [engine.state[0][j] for j in range(8)], [0, 3785, 6239, -6239, 7883, -7897, 1893, 119])
check("step 1 idle row 1", engine.state[1], [0] * 8)
check("step 1 word 6, rows 0 to 3", state[6], 0xE7A1)
check("step 1 word 7, rows 4 to 7", state[7], 0xE7A1_0000)
engine.step(Frame(0x21, 0x00, {0: [0] * 8, 5: [0] * 8}), gates)
check("step 2 row 5 neurons 1 and 2", engine.state[5][1:3], [2780, 4539])

print(f"model_selftest: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
