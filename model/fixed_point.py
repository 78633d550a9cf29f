# =============================================================================
# fixed_point.py : detector arithmetic primitives
# =============================================================================

import numpy as np


# -----------------------------------------------------------------------------
# Widths and limits
# -----------------------------------------------------------------------------

METRIC_W   = 12
METRIC_MOD = 1 << METRIC_W
HALF_MOD   = METRIC_MOD >> 1
GAMMA_W    = 9
GAMMA_MAX  = (1 << GAMMA_W) - 1
EXP_W      = 11
SUM_W      = 14
SAMPLE_W   = 8
PRIOR_W    = 6
EXT_W      = 6
DIST_CLIP  = 255
PRIOR_PEN  = 4          # metric LSB (1/8 nat) per prior LSB (1/2 nat)


def state_bits(states):
    if states not in (8, 16):
        raise ValueError("STATES must be 8 or 16")
    return states.bit_length() - 1


def clip_limits(states):
    """Branch cost clip and channel-term clip for the given state count."""
    memory = state_bits(states)
    clip = (METRIC_MOD // 2 - 1 - 6 * memory) // (memory + 1)
    return clip, clip - PRIOR_PEN * 32


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return np.clip(value, low, high)


def signed(value, width):
    value = np.asarray(value, dtype=np.int64) & ((1 << width) - 1)
    return np.where(value >= (1 << (width - 1)), value - (1 << width), value)


def to_unsigned(value, width):
    return np.asarray(value, dtype=np.int64) & ((1 << width) - 1)


# -----------------------------------------------------------------------------
# max* correction
# -----------------------------------------------------------------------------

CORRECTION_STEPS = ((0, 6), (1, 5), (3, 4), (5, 3), (9, 2), (13, 1), (22, 0))


def correction(distance):
    distance = np.asarray(distance, dtype=np.int64)
    result = np.zeros(distance.shape, dtype=np.int64)
    for start, value in CORRECTION_STEPS:
        result = np.where(distance >= start, value, result)
    return result


def correction_float(distance):
    return np.round(8.0 * np.log1p(np.exp(-np.asarray(distance, dtype=float) / 8.0)))


LUT = correction(np.arange(METRIC_MOD + 1))


def maxstar_mod(a, b):
    """12-bit modulo max*; a tie picks a."""
    difference = (a - b) & (METRIC_MOD - 1)
    pick_a = difference < HALF_MOD
    best = np.where(pick_a, a, b)
    distance = np.where(pick_a, difference, METRIC_MOD - difference)
    return (best + LUT[distance]) & (METRIC_MOD - 1)


def maxstar_signed(a, b):
    best = np.where(a >= b, a, b)
    distance = np.minimum(np.abs(a - b), METRIC_MOD)
    return best + LUT[distance]


# -----------------------------------------------------------------------------
# Trellis and branch metrics
# -----------------------------------------------------------------------------

def expected_values(isi, states):
    """y(s, b) as an array [state, bit]; isi holds h0..h4 as signed integers."""
    memory = state_bits(states)
    table = np.zeros((states, 2), dtype=np.int64)
    for state in range(states):
        for bit in range(2):
            value = isi[0] * (1 - 2 * bit)
            for i in range(1, memory + 1):
                value += isi[i] * (1 - 2 * ((state >> (i - 1)) & 1))
            table[state, bit] = value
    return table


def branch_gamma(samples, priors, isi, bm_shift, states, events=None):
    """gamma[k, s, b] for every step k; events counts the clips."""
    _, channel_clip = clip_limits(states)
    table = expected_values(isi, states)
    samples = np.asarray(samples, dtype=np.int64)[:, None, None]
    priors = np.asarray(priors, dtype=np.int64)[:, None, None]

    raw_distance = np.abs(samples - table[None, :, :])
    distance = np.minimum(raw_distance, DIST_CLIP)
    raw_cost = (distance * distance) >> bm_shift
    channel = np.minimum(raw_cost, channel_clip)
    bit = np.arange(2)[None, None, :]
    penalty = np.where(bit == 1, PRIOR_PEN * np.maximum(priors, 0), PRIOR_PEN * np.maximum(-priors, 0))
    cost = channel + penalty
    gamma = GAMMA_MAX - cost

    if events is not None:
        events["distance_clip"] = events.get("distance_clip", 0) + int(np.sum(raw_distance > DIST_CLIP))
        events["channel_clip"] = events.get("channel_clip", 0) + int(np.sum(raw_cost > channel_clip))
        events["prior_penalty_max"] = max(events.get("prior_penalty_max", 0), int(np.max(penalty)))
    return gamma


def successors(states):
    """next[s, b] = ((s << 1) | b) mod N."""
    return np.array([[((s << 1) | b) % states for b in range(2)] for s in range(states)])


def predecessors(states):
    """p0, p1 and the input bit of every state s'."""
    target = np.arange(states)
    return target >> 1, (target >> 1) | (states >> 1), target & 1


# -----------------------------------------------------------------------------
# LLR unit
# -----------------------------------------------------------------------------

def maxstar_tree(values):
    """Pairs (0,1), (2,3), ... on the last axis, level by level."""
    while values.shape[-1] > 1:
        values = maxstar_signed(values[..., 0::2], values[..., 1::2])
    return values[..., 0]


def llr_extrinsic(alpha, gamma, beta_next, priors, states, events=None):
    """alpha[k, s] = alpha_k, beta_next[k, s] = beta_{k+1}, both 12-bit modulo."""
    alpha_ref = signed(alpha - alpha[:, :1], METRIC_W)
    beta_ref = signed(beta_next - beta_next[:, :1], METRIC_W)
    following = successors(states)
    sums = alpha_ref[:, :, None] + gamma + beta_ref[:, following]
    if np.any(np.abs(sums) >= (1 << (SUM_W - 1))):
        raise AssertionError("LLR sum exceeds its width")
    metric_0 = maxstar_tree(sums[:, :, 0])
    metric_1 = maxstar_tree(sums[:, :, 1])
    full = metric_0 - metric_1
    extrinsic_raw = full - PRIOR_PEN * np.asarray(priors, dtype=np.int64)
    rounded = (extrinsic_raw + 2) >> 2
    extrinsic = sat(rounded, EXT_W)

    if events is not None:
        events["ext_sat_high"] = events.get("ext_sat_high", 0) + int(np.sum(rounded > 31))
        events["ext_sat_low"] = events.get("ext_sat_low", 0) + int(np.sum(rounded < -32))
        events["llr_sum_max"] = max(events.get("llr_sum_max", 0), int(np.max(np.abs(sums))))
    return extrinsic
