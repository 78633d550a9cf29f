#!/usr/bin/env python3
# =============================================================================
# llr_unit_vectors.py : stimulus and expected extrinsics for llr_unit
# =============================================================================
import argparse
import random

import bcjr_pkg_golden as golden

LATENCY = 6


def channel_run(rng, states, length):
    """Forward and backward metrics of a short noisy block, as the engine sees them."""
    taps = golden.random_taps(rng)
    table = golden.y_table(states, taps)
    shift = rng.randrange(16)
    bits = [rng.randint(0, 1) for _ in range(length)]
    state = 0
    steps = []
    noise = rng.choice([0, 4, 16, 64])
    for bit in bits:
        y = golden.expected_value(states, taps, state, bit)
        sample = max(-128, min(127, y + rng.randint(-noise, noise)))
        prior = rng.choice([0, rng.randint(-32, 31), -32, 31])
        steps.append((golden.gammas(states, sample, prior, shift, table), prior))
        state = ((state << 1) | bit) % states
    alpha = [[0] * states]
    for gamma, _ in steps:
        alpha.append(golden.forward_step(states, alpha[-1], gamma))
    beta = [[0] * states]
    for gamma, _ in reversed(steps):
        beta.append(golden.backward_step(states, beta[-1], gamma))
    beta.reverse()
    offset_a = rng.choice([0, 2047, 2048, 4095, 4000, rng.randrange(4096)])
    offset_b = rng.choice([0, 2047, 2048, 4095, 100, rng.randrange(4096)])
    for k, (gamma, prior) in enumerate(steps):
        a = [(v + offset_a) % 4096 for v in alpha[k]]
        b = [(v + offset_b) % 4096 for v in beta[k + 1]]
        yield a, gamma, b, prior


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--states", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=6000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    states = args.states
    inputs = []
    while len(inputs) < args.count:
        kind = rng.randrange(5)
        if kind <= 1:
            for a, g, b, prior in channel_run(rng, states, rng.randint(20, 120)):
                inputs.append((int(rng.random() < 0.8), a, g, b, prior))
        elif kind == 2:
            for _ in range(rng.randint(5, 40)):
                a = [rng.randrange(4096) for _ in range(states)]
                b = [rng.randrange(4096) for _ in range(states)]
                g = [rng.randrange(512) for _ in range(2 * states)]
                inputs.append((rng.randint(0, 1), a, g, b, rng.randint(-32, 31)))
        elif kind == 3:
            # equal metrics and gammas: ties at every level
            value_a, value_b = rng.randrange(4096), rng.randrange(4096)
            g = rng.randrange(512)
            inputs.append((1, [value_a] * states, [g] * (2 * states), [value_b] * states,
                           rng.choice([-32, 31, 0])))
        else:
            # small spreads around a wrap point, near ties in the tree
            base_a = rng.choice([0, 2047, 2048, 4095])
            base_b = rng.choice([0, 2047, 2048, 4095])
            a = [(base_a + rng.randint(-25, 25)) % 4096 for _ in range(states)]
            b = [(base_b + rng.randint(-25, 25)) % 4096 for _ in range(states)]
            g = [rng.choice([511, 510, 490, rng.randrange(480, 512)]) for _ in range(2 * states)]
            inputs.append((1, a, g, b, rng.choice([-32, 31, rng.randint(-32, 31)])))

    rows = []
    for i, (valid, a, g, b, prior) in enumerate(inputs):
        word = valid
        word |= golden.pack(a, golden.METRIC_W) << 1
        word |= golden.pack(g, golden.GAMMA_W) << (1 + states * golden.METRIC_W)
        word |= golden.pack(b, golden.METRIC_W) << (1 + states * (golden.METRIC_W + 2 * golden.GAMMA_W))
        word |= golden.unsigned(prior, 6) << (1 + states * (2 * golden.METRIC_W + 2 * golden.GAMMA_W))
        expected, flag = 0, 0
        source = i - (LATENCY - 1)
        if source >= 0:
            s_valid, s_a, s_g, s_b, s_prior = inputs[source]
            ext = golden.extrinsic(states, s_a, s_g, s_b, s_prior)
            expected = (s_valid << 6) | golden.unsigned(ext, 6)
            flag = 1
        rows.append((word, expected, flag))
    golden.write_vectors(args.out, rows)


if __name__ == "__main__":
    main()
