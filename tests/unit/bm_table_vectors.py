#!/usr/bin/env python3
# =============================================================================
# bm_table_vectors.py : stimulus and expected table for bm_table
# =============================================================================
import argparse
import random

import bcjr_pkg_golden as golden


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--states", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=3000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    states = args.states
    rows = []
    for _ in range(args.count):
        taps = golden.random_taps(rng)
        expected = golden.pack(golden.y_table(states, taps), golden.EXP_W)
        rows.append((golden.pack_taps(taps), expected, 1))
    golden.write_vectors(args.out, rows)


if __name__ == "__main__":
    main()
