#!/usr/bin/env python3
# =============================================================================
# acs_recursion_vectors.py : stimulus and expected metrics for acs_recursion
# =============================================================================
import argparse
import os
import random

import bcjr_pkg_golden as golden


def write_vectors(directory, states, rows):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "stimulus.hex"), "w") as stimulus, \
         open(os.path.join(directory, "expected.hex"), "w") as expected:
        for load, enable, init, gamma, metric in rows:
            word = (load << 1) | enable
            word |= golden.pack(init, golden.METRIC_W) << 2
            word |= golden.pack(gamma, golden.GAMMA_W) << (2 + states * golden.METRIC_W)
            stimulus.write(f"{word:x}\n")
            expected.write(f"{golden.pack(metric, golden.METRIC_W):x}\n")
    with open(os.path.join(directory, "count.hex"), "w") as count:
        count.write(f"{len(rows):x}\n")


def realistic_gamma(rng, states):
    low = 511 - golden.clip(states)
    return [rng.choice([511, low, rng.randint(low, 511)]) for _ in range(2 * states)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--states", type=int, required=True)
    parser.add_argument("--backward", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=6000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    states = args.states
    step = golden.backward_step if args.backward else golden.forward_step
    rows = []
    metric = None

    def emit(load, enable, init, gamma):
        nonlocal metric
        if load:
            metric = list(init)
        elif enable:
            metric = step(states, metric, gamma)
        rows.append((load, enable, init, gamma, metric))

    # start from equal metrics
    emit(1, 1, [0] * states, [rng.randint(0, 511) for _ in range(2 * states)])

    while len(rows) < args.count:
        kind = rng.randrange(7)
        if kind == 0:
            # long realistic run from a random base near the wrap points
            base = rng.choice([0, 2047, 2048, 4095, rng.randrange(4096)])
            emit(1, rng.randint(0, 1), [(base + rng.randint(-20, 20)) % 4096 for _ in range(states)],
                 realistic_gamma(rng, states))
            for _ in range(rng.randint(20, 200)):
                emit(0, int(rng.random() < 0.9), [rng.randrange(4096) for _ in range(states)],
                     realistic_gamma(rng, states))
        elif kind == 1:
            # arbitrary metrics and gammas, one step each
            emit(1, 0, [rng.randrange(4096) for _ in range(states)],
                 [rng.randrange(512) for _ in range(2 * states)])
            emit(0, 1, [rng.randrange(4096) for _ in range(states)],
                 [rng.randrange(512) for _ in range(2 * states)])
        elif kind == 2:
            # ties: equal metrics and equal gammas on both branches into a state
            value = rng.choice([0, 2047, 2048, 4095, rng.randrange(4096)])
            g = rng.randrange(512)
            emit(1, 0, [value] * states, [0] * (2 * states))
            emit(0, 1, [0] * states, [g] * (2 * states))
        elif kind == 3:
            # differences around 0, +-21, +-22 and 2048 between the two candidates
            offsets = [0, 1, -1, 2, -2, 4, 5, 8, 9, 12, 13, 21, -21, 22, -22, 23, 2047, 2048, 2049,
                       -2047, -2048, 2000, 32, -32, 31, -31, 11, -11, 10, -10]
            base = rng.choice([0, 2047, 2048, 4095, 4000, rng.randrange(4096)])
            init = [(base + rng.choice(offsets)) % 4096 for _ in range(states)]
            emit(1, 0, init, [0] * (2 * states))
            gamma = [rng.choice([0, 511, 255, 256, rng.randrange(512)]) for _ in range(2 * states)]
            emit(0, 1, [rng.randrange(4096) for _ in range(states)], gamma)
        elif kind == 6:
            # exact candidate differences, equal gammas: 0, +-2047, 2048, LUT edges
            targets = [0, 2048, 2047, -2047, 1, -1, 21, -21, 22, -22, 12, 13, -12, -13, 2, 3]
            base = rng.choice([0, 2047, 2048, 4095, rng.randrange(4096)])
            init = [0] * states
            for pair in range(states // 2):
                first, second = (pair, pair + states // 2) if not args.backward else (2 * pair, 2 * pair + 1)
                init[first] = (base + rng.randint(-30, 30)) % 4096
                init[second] = (init[first] - rng.choice(targets)) % 4096
            emit(1, 0, init, [0] * (2 * states))
            emit(0, 1, [0] * states, [rng.randrange(512)] * (2 * states))
        elif kind == 4:
            # load while enabled: load wins
            emit(1, 1, [rng.randrange(4096) for _ in range(states)],
                 [rng.randrange(512) for _ in range(2 * states)])
        else:
            # hold
            for _ in range(rng.randint(1, 4)):
                emit(0, 0, [rng.randrange(4096) for _ in range(states)],
                     [rng.randrange(512) for _ in range(2 * states)])

    write_vectors(args.out, states, rows)


if __name__ == "__main__":
    main()
