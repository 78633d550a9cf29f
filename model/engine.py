# =============================================================================
# engine.py : bit-accurate sliding-window BCJR partition
# =============================================================================

import numpy as np

from fixed_point import (METRIC_MOD, METRIC_W, HALF_MOD, LUT, branch_gamma,
                         llr_extrinsic, maxstar_mod, predecessors, signed,
                         successors)


# -----------------------------------------------------------------------------
# Quarter and window geometry
# -----------------------------------------------------------------------------

QUARTER_STEPS = 4050
WINDOW        = 64
WINDOWS       = (QUARTER_STEPS + WINDOW - 1) // WINDOW
LAST_WINDOW   = WINDOWS - 1
LAST_LENGTH   = QUARTER_STEPS - WINDOW * LAST_WINDOW
MASK          = METRIC_MOD - 1


def window_length(window):
    return LAST_LENGTH if window == LAST_WINDOW else WINDOW


def extrinsic_order():
    """Quarter step of every extrinsic, in the order the engine presents them."""
    order = []
    for window in range(WINDOWS):
        first = WINDOW * window
        order.extend(range(first + window_length(window) - 1, first - 1, -1))
    return np.array(order)


# -----------------------------------------------------------------------------
# Schedule in ticks
# -----------------------------------------------------------------------------

def forward_tick(window, j, rec_offset):
    return WINDOW * (window + 2) + rec_offset + j


def warmup_tick(window, i, rec_offset):
    """Warm-up over window (1 .. 63), i-th step from its end."""
    return WINDOW * (window + 1) + rec_offset + i


def backward_tick(window, i, rec_offset):
    return WINDOW * (window + 3) + rec_offset + i


def extrinsic_tick(index, rec_offset, llr_latency):
    """Tick in which the engine presents its index-th extrinsic of a pass."""
    return 3 * WINDOW + index + rec_offset + llr_latency


def last_extrinsic_tick(rec_offset, llr_latency):
    return extrinsic_tick(QUARTER_STEPS - 1, rec_offset, llr_latency)


def alpha_ready_tick(rec_offset):
    """First tick in which the forward register holds alpha_4050."""
    return forward_tick(LAST_WINDOW, LAST_LENGTH - 1, rec_offset) + 1


def beta_ready_tick(rec_offset):
    """First tick in which the backward register holds beta_0."""
    return backward_tick(0, WINDOW - 1, rec_offset) + 1


def boundary_beat_ticks(rec_offset, bnd_latency, states):
    """Ticks of the bnd_alpha_out and bnd_beta_out beats, state 0 first."""
    alpha = [alpha_ready_tick(rec_offset) + bnd_latency + s for s in range(states)]
    beta = [beta_ready_tick(rec_offset) + bnd_latency + s for s in range(states)]
    return alpha, beta


def metric_address(window, j):
    """Forward-metric memory word of alpha_{64 window + j}."""
    reverse = (window >> 1) & 1
    return WINDOW * (window & 1) + (WINDOW - 1 - j if reverse else j)


def sample_address(window, j):
    return 16 * (window % 4) + (j >> 2)


def metric_memory_margins(rec_offset=0):
    """Smallest read-after-write and overwrite-after-read distances in ticks."""
    writes = {}
    for window in range(WINDOWS):
        for j in range(window_length(window)):
            writes.setdefault(metric_address(window, j), []).append(
                (forward_tick(window, j, rec_offset), window, j))

    read_after_write = None
    overwrite_after_read = None
    for window in range(WINDOWS):
        length = window_length(window)
        for i in range(length):
            j = length - 1 - i
            address = metric_address(window, j)
            read = backward_tick(window, i, rec_offset)
            history = writes[address]
            own = [tick for tick, w, step in history if (w, step) == (window, j)]
            if len(own) != 1:
                raise AssertionError("forward-metric word written %d times" % len(own))
            later = [tick for tick, w, step in history if tick > own[0]]
            gap = read - own[0]
            read_after_write = gap if read_after_write is None else min(read_after_write, gap)
            if later:
                margin = min(later) - read
                overwrite_after_read = (margin if overwrite_after_read is None
                                        else min(overwrite_after_read, margin))
    return read_after_write, overwrite_after_read


# -----------------------------------------------------------------------------
# Recursions
# -----------------------------------------------------------------------------

def unwrap(metrics):
    """Integer metrics whose value modulo 4096 is metrics, referenced to state 0."""
    return metrics[..., :1] + signed(metrics - metrics[..., :1], METRIC_W)


def run_recursion(init, gammas, backward, states, stats, name):
    """One step per entry of gammas [T, batch, N, 2]; returns metrics [T+1, batch, N].

    The recursion is also run on unbounded integers, which must agree modulo
    4096 with the 12-bit result in every step.
    """
    steps = gammas.shape[0]
    metric = np.asarray(init, dtype=np.int64) & MASK
    wide = unwrap(metric)
    history = np.empty((steps + 1,) + metric.shape, dtype=np.int64)
    history[0] = metric

    if backward:
        following = successors(states)
        index_a, index_b = following[:, 0], following[:, 1]
    else:
        p0, p1, bits = predecessors(states)

    spread = int(np.max(wide.max(-1) - wide.min(-1)))
    compared = 0
    for step in range(steps):
        gamma = gammas[step]
        if backward:
            gamma_a, gamma_b = gamma[..., 0], gamma[..., 1]
            a, b = metric[..., index_a], metric[..., index_b]
            wide_a, wide_b = wide[..., index_a], wide[..., index_b]
        else:
            gamma_a, gamma_b = gamma[..., p0, bits], gamma[..., p1, bits]
            a, b = metric[..., p0], metric[..., p1]
            wide_a, wide_b = wide[..., p0], wide[..., p1]

        metric = maxstar_mod((a + gamma_a) & MASK, (b + gamma_b) & MASK)

        candidate_a = wide_a + gamma_a
        candidate_b = wide_b + gamma_b
        compared = max(compared, int(np.max(np.abs(candidate_a - candidate_b))))
        best = np.maximum(candidate_a, candidate_b)
        wide = best + LUT[np.minimum(np.abs(candidate_a - candidate_b), METRIC_MOD)]
        spread = max(spread, int(np.max(wide.max(-1) - wide.min(-1))))
        if not np.array_equal(wide & MASK, metric):
            raise AssertionError("%s recursion, step %d: modulo metrics differ from the wide ones"
                                 % (name, step))
        history[step + 1] = metric

    if compared >= HALF_MOD or spread >= HALF_MOD:
        raise AssertionError("%s recursion: spread %d, compared %d" % (name, spread, compared))
    stats["spread"] = max(stats.get("spread", 0), spread)
    stats["compared"] = max(stats.get("compared", 0), compared)
    stats.setdefault("spread_" + name, 0)
    stats["spread_" + name] = max(stats["spread_" + name], spread)
    return history


# -----------------------------------------------------------------------------
# One engine, one pass
# -----------------------------------------------------------------------------

def bcjr_engine(samples, priors, isi, bm_shift, bnd_enable, rail_start, rail_end,
                first_pass, alpha_in=None, beta_in=None, states=16, stats=None):
    """One pass of one partition.

    samples, priors: the 4,050 whitened samples and 6-bit priors of the quarter.
    alpha_in: metrics received on bnd_alpha_in during the previous pass.
    beta_in: metrics received on bnd_beta_in during this pass.
    Returns the extrinsics in output order, alpha_4050 and beta_0.
    """
    if stats is None:
        stats = {}
    samples = np.asarray(samples, dtype=np.int64)
    priors = np.asarray(priors, dtype=np.int64)
    if samples.shape != (QUARTER_STEPS,) or priors.shape != (QUARTER_STEPS,):
        raise ValueError("a quarter has %d steps" % QUARTER_STEPS)

    gamma = branch_gamma(samples, priors, isi, bm_shift, states, stats)

    # initial and quarter-end metrics
    if bnd_enable and not rail_start and not first_pass:
        if alpha_in is None:
            raise ValueError("alpha_in is needed")
        alpha_init = np.asarray(alpha_in, dtype=np.int64)
    else:
        alpha_init = np.zeros(states, dtype=np.int64)
    if rail_end or not bnd_enable:
        beta_end = np.zeros(states, dtype=np.int64)
    else:
        if beta_in is None:
            raise ValueError("beta_in is needed")
        beta_end = np.asarray(beta_in, dtype=np.int64)

    # forward over the quarter
    alpha = run_recursion(alpha_init[None, :], gamma[:, None], False, states, stats,
                          "forward")[:, 0]

    # warm-up over windows 1 .. 62 from equal metrics
    full = WINDOW * LAST_WINDOW
    blocks = gamma[WINDOW:full].reshape(LAST_WINDOW - 1, WINDOW, states, 2)
    reversed_blocks = blocks[:, ::-1].transpose(1, 0, 2, 3)
    warm = run_recursion(np.zeros((LAST_WINDOW - 1, states), dtype=np.int64),
                         reversed_blocks, True, states, stats, "warmup")[-1]

    # window 63 is warmed up and run backward from the same quarter-end metric
    last_block = gamma[full:][::-1][:, None]
    backward_last = run_recursion(beta_end[None, :], last_block, True, states, stats,
                                  "backward")
    seeds = np.concatenate([warm, backward_last[-1]], axis=0)

    # backward over windows 0 .. 62
    blocks = gamma[:full].reshape(LAST_WINDOW, WINDOW, states, 2)
    backward = run_recursion(seeds, blocks[:, ::-1].transpose(1, 0, 2, 3), True,
                             states, stats, "backward")

    # beta_{k+1} as seen by the LLR unit at step k
    beta_next = np.empty((QUARTER_STEPS, states), dtype=np.int64)
    for window in range(LAST_WINDOW):
        first = WINDOW * window
        beta_next[first:first + WINDOW] = backward[:WINDOW, window][::-1]
    beta_next[full:] = backward_last[:LAST_LENGTH, 0][::-1]
    beta_0 = backward[WINDOW, 0]

    extrinsic = llr_extrinsic(alpha[:QUARTER_STEPS], gamma, beta_next, priors, states, stats)

    order = extrinsic_order()
    return {
        "ext": extrinsic[order],
        "ext_by_step": extrinsic,
        "alpha_out": alpha[QUARTER_STEPS].copy(),
        "beta_out": beta_0.copy(),
        "alpha": alpha,
        "gamma": gamma,
        "beta_next": beta_next,
    }
