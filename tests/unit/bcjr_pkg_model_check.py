#!/usr/bin/env python3
# =============================================================================
# bcjr_pkg_model_check.py : unit vectors against the reference model
# =============================================================================
"""Recomputes the expected values of the unit vector files with model/."""
import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import fixed_point as model  # noqa: E402

import bcjr_pkg_golden as golden  # noqa: E402
import branch_metric_vectors  # noqa: E402
import llr_unit_vectors  # noqa: E402


def read_hex(directory, name):
    with open(os.path.join(directory, name)) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def check_bm_table(directory, states):
    errors = 0
    for word, expected, flag in zip(*(read_hex(directory, n) for n in
                                      ("stimulus.hex", "expected.hex", "check.hex"))):
        taps = golden.unpack(word, 5, 8, is_signed=True)
        table = model.expected_values(taps, states).reshape(-1)
        errors += int(flag and golden.pack(table.tolist(), golden.EXP_W) != expected)
    return errors


def check_branch_metric(directory, states):
    stimulus = read_hex(directory, "stimulus.hex")
    taps = read_hex(directory, "taps.hex")
    errors = 0
    for i, (expected, flag) in enumerate(zip(read_hex(directory, "expected.hex"),
                                             read_hex(directory, "check.hex"))):
        if not flag:
            continue
        source = i - (branch_metric_vectors.LATENCY - 1)
        word = stimulus[source]
        isi = golden.unpack(taps[source], 5, 8, is_signed=True)
        table = model.expected_values(isi, states).reshape(-1).tolist()
        errors += int(golden.pack(table, golden.EXP_W) != word >> 18)
        gamma = model.branch_gamma([golden.signed(word, 8)], [golden.signed(word >> 8, 6)],
                                   isi, (word >> 14) & 15, states)[0]
        errors += int(golden.pack(gamma.reshape(-1).tolist(), golden.GAMMA_W) != expected)
    return errors


def check_acs(directory, states, backward):
    stimulus = read_hex(directory, "stimulus.hex")
    expected = read_hex(directory, "expected.hex")
    p0, p1, bits = model.predecessors(states)
    following = model.successors(states)
    metric = None
    errors = 0
    for word, result in zip(stimulus, expected):
        load, enable = (word >> 1) & 1, word & 1
        init = np.array(golden.unpack(word >> 2, states, golden.METRIC_W))
        gamma = np.array(golden.unpack(word >> (2 + states * golden.METRIC_W), 2 * states,
                                       golden.GAMMA_W)).reshape(states, 2)
        if load:
            metric = init
        elif enable:
            if backward:
                metric = model.maxstar_mod((metric[following[:, 0]] + gamma[:, 0]) & 4095,
                                           (metric[following[:, 1]] + gamma[:, 1]) & 4095)
            else:
                metric = model.maxstar_mod((metric[p0] + gamma[p0, bits]) & 4095,
                                           (metric[p1] + gamma[p1, bits]) & 4095)
        errors += int(golden.pack(metric.tolist(), golden.METRIC_W) != result)
    return errors


def check_llr(directory, states):
    stimulus = read_hex(directory, "stimulus.hex")
    errors = 0
    for i, (expected, flag) in enumerate(zip(read_hex(directory, "expected.hex"),
                                             read_hex(directory, "check.hex"))):
        if not flag:
            continue
        word = stimulus[i - (llr_unit_vectors.LATENCY - 1)]
        offset = 1
        alpha = golden.unpack(word >> offset, states, golden.METRIC_W)
        offset += states * golden.METRIC_W
        gamma = golden.unpack(word >> offset, 2 * states, golden.GAMMA_W)
        offset += 2 * states * golden.GAMMA_W
        beta = golden.unpack(word >> offset, states, golden.METRIC_W)
        offset += states * golden.METRIC_W
        prior = golden.signed(word >> offset, 6)
        ext = model.llr_extrinsic(np.array([alpha]), np.array(gamma).reshape(1, states, 2),
                                  np.array([beta]), [prior], states)[0]
        errors += int(golden.unsigned(int(ext), 6) != (expected & 63))
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", required=True, help="folder with <unit>_<states> folders")
    args = parser.parse_args()
    failed = False
    for states in (16, 8):
        checks = [
            ("bm_table", check_bm_table, ()),
            ("branch_metric", check_branch_metric, ()),
            ("llr_unit", check_llr, ()),
            ("acs_%d_0" % states, check_acs, (0,)),
            ("acs_%d_1" % states, check_acs, (1,)),
        ]
        for name, function, extra in checks:
            folder = name if name.startswith("acs") else "%s_%d" % (name, states)
            directory = os.path.join(args.vectors, folder)
            if not os.path.isdir(directory):
                print("missing %s" % directory)
                failed = True
                continue
            errors = function(directory, states, *extra)
            print("%-20s STATES=%-2d model disagreements: %d" % (name, states, errors))
            failed |= errors != 0
    print("MODEL CHECK FAIL" if failed else "MODEL CHECK PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
