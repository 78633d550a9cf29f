#!/usr/bin/env python3
# =============================================================================
# self_test.py : checks of the model against plain arithmetic
# =============================================================================

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import fixed_point
from engine import (QUARTER_STEPS, alpha_ready_tick, bcjr_engine, beta_ready_tick,
                    extrinsic_order, extrinsic_tick, last_extrinsic_tick,
                    metric_memory_margins)
from engine_ticks import simulate_ticks
from fixed_point import (LUT, METRIC_MOD, correction_float, maxstar_mod, predecessors,
                         state_bits, successors)
from top import FRAME_WORDS, frame_buffer_words, whiten


failures = []


def check(condition, text):
    print("%-4s %s" % ("ok" if condition else "FAIL", text))
    if not condition:
        failures.append(text)


# -----------------------------------------------------------------------------
# max* table and clip limits
# -----------------------------------------------------------------------------

distances = np.arange(METRIC_MOD + 1)
check(np.array_equal(LUT, correction_float(distances)),
      "max* table equals round(8 ln(1 + exp(-d/8))) for d = 0 .. 4096")

for states, expected in ((16, (404, 276)), (8, (507, 379))):
    clip, channel_clip = fixed_point.clip_limits(states)
    memory = state_bits(states)
    largest = (memory + 1) * clip + 6 * memory < 2048 <= (memory + 1) * (clip + 1) + 6 * memory
    check((clip, channel_clip) == expected and largest,
          "%d states: CLIP %d, CH_CLIP %d, largest with (nu+1) CLIP + 6 nu < 2048"
          % (states, clip, channel_clip))

# -----------------------------------------------------------------------------
# Modulo max* against unbounded integers
# -----------------------------------------------------------------------------

rng = np.random.default_rng(7)
base = rng.integers(0, 1 << 20, size=200000)
offset = rng.integers(-2047, 2048, size=base.size)
a, b = base, base + offset
exact = np.maximum(a, b) + LUT[np.abs(a - b)]
check(np.array_equal(maxstar_mod(a % METRIC_MOD, b % METRIC_MOD), exact % METRIC_MOD),
      "modulo max* equals max* mod 4096 for |A - B| < 2048")

# -----------------------------------------------------------------------------
# Schedule
# -----------------------------------------------------------------------------

order = extrinsic_order()
check(sorted(order.tolist()) == list(range(QUARTER_STEPS)) and order[0] == 63 and order[-1] == 4032,
      "extrinsic order covers every step once, window by window, last step first")
check(last_extrinsic_tick(0, 0) == 4241 and extrinsic_tick(0, 0, 0) == 192,
      "extrinsics in ticks 192 .. 4241 plus REC_OFFSET and LLR_LATENCY")
read_gap, overwrite_gap = metric_memory_margins()
check(read_gap >= 1 and overwrite_gap >= 60,
      "forward-metric memory: read %d ticks after write, overwritten %d ticks after read"
      % (read_gap, overwrite_gap))

# -----------------------------------------------------------------------------
# Whitening FIR against a direct sum
# -----------------------------------------------------------------------------

samples = rng.integers(-128, 128, size=500)
taps = rng.integers(-128, 128, size=8)
direct = []
for n in range(len(samples)):
    total = sum(int(taps[j]) * int(samples[n - j]) for j in range(8) if n - j >= 0)
    direct.append(min(127, max(-128, (total + 32) >> 6)))
check(np.array_equal(whiten(samples, taps), np.array(direct)), "whitening FIR equals the direct sum")

rail = rng.integers(-128, 128, size=8100)
words = frame_buffer_words(rail)
unpacked = [((words[i // 32] >> (8 * (i % 32))) & 0xFF) for i in range(8100)]
check(len(words) == FRAME_WORDS == 254 and unpacked == (rail & 0xFF).tolist()
      and words[253] >> (8 * 4) == 0,
      "frame buffer: 254 words, sample i in word i/32 at bits 8 (i mod 32), tail of word 253 zero")

# -----------------------------------------------------------------------------
# Fixed-point engine against floating-point log-MAP
# -----------------------------------------------------------------------------

isi = [54, 17, -11, 5, -1]
bits = rng.integers(0, 2, size=QUARTER_STEPS + 4)
symbols = 1 - 2 * bits
clean = sum(isi[i] * symbols[4 - i:4 - i + QUARTER_STEPS] for i in range(5))
samples = np.clip(np.round(clean + 25.0 * rng.standard_normal(QUARTER_STEPS)), -128, 127).astype(int)
priors = np.clip(np.round(2.0 * (1 - 2 * bits[4:]) + 2.0 * rng.standard_normal(QUARTER_STEPS)),
                 -32, 31).astype(int)
result = bcjr_engine(samples, priors, isi, 7, 1, True, True, True)

gamma = result["gamma"] / 8.0
p0, p1, input_bit = predecessors(16)
following = successors(16)
alpha = np.zeros((QUARTER_STEPS + 1, 16))
beta = np.zeros((QUARTER_STEPS + 1, 16))
for k in range(QUARTER_STEPS):
    alpha[k + 1] = np.logaddexp(alpha[k][p0] + gamma[k][p0, input_bit],
                                alpha[k][p1] + gamma[k][p1, input_bit])
    alpha[k + 1] -= alpha[k + 1].max()
for k in range(QUARTER_STEPS - 1, -1, -1):
    beta[k] = np.logaddexp(beta[k + 1][following[:, 0]] + gamma[k][:, 0],
                           beta[k + 1][following[:, 1]] + gamma[k][:, 1])
    beta[k] -= beta[k].max()
sums = alpha[:QUARTER_STEPS, :, None] + gamma + beta[1:][:, following]
full = np.logaddexp.reduce(sums[:, :, 0], axis=1) - np.logaddexp.reduce(sums[:, :, 1], axis=1)
reference = np.clip(2.0 * full - priors, -32.5, 31.5)
error = np.abs(result["ext_by_step"] - reference)
check(np.mean(error) < 0.5 and np.max(error) < 3.0,
      "extrinsics within %.2f LSB on average (largest %.2f) of floating-point log-MAP"
      % (np.mean(error), np.max(error)))

# -----------------------------------------------------------------------------
# Vectorized engine against the tick-by-tick schedule
# -----------------------------------------------------------------------------

alpha_in = result["alpha_out"]
beta_in = bcjr_engine(samples[::-1], priors[::-1], isi, 7, 1, True, True, True)["beta_out"]
windowed = bcjr_engine(samples, priors, isi, 7, 1, False, False, False, alpha_in, beta_in)
rec_offset, llr_latency = 6, 7
timed = simulate_ticks(samples, priors, isi, 7, alpha_in, beta_in, 16, rec_offset, llr_latency,
                       read_lead=3)
ticks = [entry[0] for entry in timed["extrinsics"]]
values = np.array([entry[2] for entry in timed["extrinsics"]])
check(np.array_equal(values, windowed["ext"])
      and np.array_equal([entry[1] for entry in timed["extrinsics"]], extrinsic_order()),
      "tick schedule gives the same extrinsics in the same order")
check(ticks == [extrinsic_tick(m, rec_offset, llr_latency) for m in range(QUARTER_STEPS)],
      "tick schedule presents extrinsic m in tick 192 + m + REC_OFFSET + LLR_LATENCY")
check(np.array_equal(timed["alpha_out"], windowed["alpha_out"])
      and np.array_equal(timed["beta_out"], windowed["beta_out"])
      and timed["alpha_ready"] == alpha_ready_tick(rec_offset)
      and timed["beta_ready"] == beta_ready_tick(rec_offset),
      "boundary metrics alpha_4050 from tick %d and beta_0 from tick %d"
      % (timed["alpha_ready"], timed["beta_ready"]))

# -----------------------------------------------------------------------------
# Sample memory: how early the recursions may read
# -----------------------------------------------------------------------------

allowed = []
for read_lead in range(0, 10):
    try:
        simulate_ticks(samples, priors, isi, 7, alpha_in, beta_in, 16, 8, 0, read_lead)
        allowed.append(8 - read_lead)
    except AssertionError:
        pass
check(sorted(allowed) == [0, 1, 2, 3, 4],
      "sample memory holds the right window when REC_OFFSET minus the read lead is %d .. %d"
      % (min(allowed), max(allowed)))

if failures:
    print("SELF-TEST FAILED: %d" % len(failures))
    sys.exit(1)
print("SELF-TEST PASSED")
