#!/usr/bin/env python3
# =============================================================================
# branch_metric_vectors.py : stimulus and expected gammas for branch_metric
# =============================================================================
import argparse
import math
import os
import random

import bcjr_pkg_golden as golden

LATENCY = 3


def threshold(states, shift):
    limit = (golden.channel_clip(states) + 1) << shift
    return math.isqrt(limit - 1) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--states", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=160)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    states = args.states
    inputs = []
    for block in range(args.blocks):
        taps = golden.random_taps(rng)
        table = golden.y_table(states, taps)
        shift = block % 16
        edge = threshold(states, shift)
        for _ in range(rng.randint(20, 60)):
            kind = rng.randrange(4)
            if kind == 0:
                sample = rng.choice([-128, 127, 0, -1])
            elif kind == 1:
                y = rng.choice(table)
                offset = rng.choice([edge, edge - 1, -edge, 1 - edge, 255, 256, -255, -256])
                sample = max(-128, min(127, y + offset))
            else:
                sample = rng.randint(-128, 127)
            prior = rng.choice([-32, 31, 0, -1, 1, rng.randint(-32, 31), rng.randint(-32, 31)])
            inputs.append((sample, prior, shift, table, taps))

    rows = []
    for i, (sample, prior, shift, table, _) in enumerate(inputs):
        word = golden.unsigned(sample, 8)
        word |= golden.unsigned(prior, 6) << 8
        word |= shift << 14
        word |= golden.pack(table, golden.EXP_W) << 18
        expected, flag = 0, 0
        source = i - (LATENCY - 1)
        if source >= 0 and all(inputs[j][2:4] == inputs[i][2:4] for j in range(source, i)):
            s_sample, s_prior, s_shift, s_table, _ = inputs[source]
            expected = golden.pack(golden.gammas(states, s_sample, s_prior, s_shift, s_table),
                                   golden.GAMMA_W)
            flag = 1
        rows.append((word, expected, flag))
    golden.write_vectors(args.out, rows)

    # taps of every row, for checks against other references
    with open(os.path.join(args.out, "taps.hex"), "w") as handle:
        for row in inputs:
            handle.write(f"{golden.pack_taps(row[4]):x}\n")


if __name__ == "__main__":
    main()
