# =============================================================================
# engine_ticks.py : tick-by-tick schedule of one partition
# =============================================================================

import numpy as np

from engine import (LAST_LENGTH, LAST_WINDOW, QUARTER_STEPS, WINDOW, WINDOWS,
                    metric_address, sample_address, window_length)
from fixed_point import (branch_gamma, llr_extrinsic, maxstar_mod, predecessors,
                         successors)


MASK = 4095


class TimedMemory:
    """Words tagged with their writer, visible from the tick after the write."""

    def __init__(self, name):
        self.name = name
        self.history = {}

    def write(self, tick, address, tag, data):
        self.history.setdefault(address, []).append((tick + 1, tag, data))

    def read(self, tick, address, tag):
        visible = [entry for entry in self.history.get(address, []) if entry[0] <= tick]
        if not visible or visible[-1][1] != tag:
            found = visible[-1][1] if visible else None
            raise AssertionError("%s: tick %d address %d holds %s, %s wanted"
                                 % (self.name, tick, address, found, tag))
        return visible[-1][2]


def slot_position(tick, first_slot, rec_offset):
    """Window and position of a unit that runs window w in slot w + first_slot."""
    relative = tick - rec_offset - WINDOW * first_slot
    if relative < 0:
        return None
    window, position = divmod(relative, WINDOW)
    if window >= WINDOWS or position >= window_length(window):
        return None
    return window, position


def simulate_ticks(samples, priors, isi, bm_shift, alpha_init, beta_end, states,
                   rec_offset, llr_latency, read_lead):
    """Runs the schedule one tick at a time.

    A recursion step in tick t reads its sample word in tick t - read_lead and
    its forward metric in tick t. Returns the extrinsics with their ticks and
    the boundary metrics with the first tick in which each is held.
    """
    gammas = {}

    def gamma_of(sample, prior):
        key = (sample, prior)
        if key not in gammas:
            gammas[key] = branch_gamma([sample], [prior], isi, bm_shift, states)[0]
        return gammas[key]

    p0, p1, bits = predecessors(states)
    following = successors(states)

    def forward_step(metric, gamma):
        return maxstar_mod((metric[p0] + gamma[p0, bits]) & MASK,
                           (metric[p1] + gamma[p1, bits]) & MASK)

    def backward_step(metric, gamma):
        return maxstar_mod((metric[following[:, 0]] + gamma[:, 0]) & MASK,
                           (metric[following[:, 1]] + gamma[:, 1]) & MASK)

    sample_memory = TimedMemory("sample memory")
    metric_memory = TimedMemory("forward-metric memory")

    def fetch(tick, window, position):
        address = sample_address(window, position)
        word = sample_memory.read(tick - read_lead, address, window)
        return word[position % 4]

    forward = np.asarray(alpha_init, dtype=np.int64) & MASK
    warm = None
    backward = None
    seeds = {}
    extrinsics = []
    alpha_out = beta_out = None
    alpha_ready = beta_ready = None
    word = []

    last_tick = WINDOW * (LAST_WINDOW + 3) + rec_offset + LAST_LENGTH
    for tick in range(last_tick):
        # input stage
        if tick < QUARTER_STEPS:
            window, position = divmod(tick, WINDOW)
            word.append((int(samples[tick]), int(priors[tick])))
            if position % 4 == 3 or tick == QUARTER_STEPS - 1:
                sample_memory.write(tick, sample_address(window, position), window, list(word))
                word = []

        # forward over window w in slot w + 2
        place = slot_position(tick, 2, rec_offset)
        if place is not None:
            window, position = place
            sample, prior = fetch(tick, window, position)
            metric_memory.write(tick, metric_address(window, position), (window, position),
                                forward.copy())
            forward = forward_step(forward, gamma_of(sample, prior))
            if window == LAST_WINDOW and position == LAST_LENGTH - 1:
                alpha_out, alpha_ready = forward.copy(), tick + 1

        # warm-up over window w + 1 in slot w + 2
        place = slot_position(tick, 1, rec_offset)
        if place is not None and place[0] >= 1:
            window, i = place
            length = window_length(window)
            if i == 0:
                warm = (np.zeros(states, dtype=np.int64) if window < LAST_WINDOW
                        else np.asarray(beta_end, dtype=np.int64) & MASK)
            sample, prior = fetch(tick, window, length - 1 - i)
            warm = backward_step(warm, gamma_of(sample, prior))
            if i == length - 1:
                seeds[window - 1] = warm.copy()

        # backward and LLR over window w in slot w + 3
        place = slot_position(tick, 3, rec_offset)
        if place is not None:
            window, i = place
            length = window_length(window)
            position = length - 1 - i
            if i == 0:
                backward = (seeds.pop(window) if window < LAST_WINDOW
                            else np.asarray(beta_end, dtype=np.int64) & MASK)
            sample, prior = fetch(tick, window, position)
            gamma = gamma_of(sample, prior)
            alpha = metric_memory.read(tick, metric_address(window, position), (window, position))
            extrinsic = llr_extrinsic(alpha[None, :], gamma[None], backward[None, :], [prior],
                                      states)[0]
            extrinsics.append((tick + llr_latency, WINDOW * window + position, int(extrinsic)))
            backward = backward_step(backward, gamma)
            if window == 0 and i == length - 1:
                beta_out, beta_ready = backward.copy(), tick + 1

    return {"extrinsics": extrinsics, "alpha_out": alpha_out, "alpha_ready": alpha_ready,
            "beta_out": beta_out, "beta_ready": beta_ready}
