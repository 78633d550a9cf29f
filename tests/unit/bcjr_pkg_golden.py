# =============================================================================
# bcjr_pkg_golden.py : bit-exact reference of the engine datapath
# =============================================================================
"""Integer reference of the branch metric, recursions and LLR of the engine."""

METRIC_W = 12
GAMMA_W = 9
EXP_W = 11
SUM_W = 14
METRIC_MOD = 1 << METRIC_W


# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------
def memory(states):
    return states.bit_length() - 1


def clip(states):
    return {16: 404, 8: 507}[states]


def channel_clip(states):
    return clip(states) - 128


def lut(distance):
    if distance == 0:
        return 6
    if distance <= 2:
        return 5
    if distance <= 4:
        return 4
    if distance <= 8:
        return 3
    if distance <= 12:
        return 2
    if distance <= 21:
        return 1
    return 0


# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------
def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= unsigned(value, width) << (index * width)
    return word


def unpack(word, count, width, is_signed=False):
    values = [(word >> (index * width)) & ((1 << width) - 1) for index in range(count)]
    return [signed(v, width) for v in values] if is_signed else values


# -----------------------------------------------------------------------------
# Expected values and branch metrics
# -----------------------------------------------------------------------------
def symbol(bit):
    return 1 - 2 * bit


def expected_value(states, taps, state, bit):
    value = taps[0] * symbol(bit)
    for i in range(1, memory(states) + 1):
        value += taps[i] * symbol((state >> (i - 1)) & 1)
    return value


def y_table(states, taps):
    return [expected_value(states, taps, i >> 1, i & 1) for i in range(2 * states)]


def branch_gamma(states, sample, prior, shift, y, bit):
    distance = min(abs(sample - y), 255)
    channel = min((distance * distance) >> shift, channel_clip(states))
    penalty = 4 * max(prior, 0) if bit else 4 * max(-prior, 0)
    cost = channel + penalty
    assert 0 <= cost <= clip(states)
    return 511 - cost


def gammas(states, sample, prior, shift, table):
    return [branch_gamma(states, sample, prior, shift, table[i], i & 1)
            for i in range(2 * states)]


# -----------------------------------------------------------------------------
# Recursions
# -----------------------------------------------------------------------------
def maxstar_mod(a, b):
    difference = (a - b) % METRIC_MOD
    if difference < METRIC_MOD // 2:
        chosen, distance = a, difference
    else:
        chosen, distance = b, METRIC_MOD - difference
    return (chosen + lut(distance)) % METRIC_MOD


def forward_step(states, metric, gamma):
    result = []
    for state in range(states):
        bit = state & 1
        p0 = state >> 1
        p1 = (state >> 1) | (states // 2)
        a = metric[p0] + gamma[2 * p0 + bit]
        b = metric[p1] + gamma[2 * p1 + bit]
        result.append(maxstar_mod(a, b))
    return result


def backward_step(states, metric, gamma):
    result = []
    for state in range(states):
        s0 = (state << 1) % states
        s1 = ((state << 1) | 1) % states
        a = metric[s0] + gamma[2 * state]
        b = metric[s1] + gamma[2 * state + 1]
        result.append(maxstar_mod(a, b))
    return result


# -----------------------------------------------------------------------------
# LLR
# -----------------------------------------------------------------------------
def maxstar_signed(a, b):
    chosen = a if a >= b else b
    return chosen + lut(abs(a - b))


def maxstar_tree(values):
    while len(values) > 1:
        values = [maxstar_signed(values[i], values[i + 1]) for i in range(0, len(values), 2)]
    return values[0]


def extrinsic(states, alpha, gamma, beta, prior):
    rel_alpha = [signed(alpha[s] - alpha[0], METRIC_W) for s in range(states)]
    rel_beta = [signed(beta[s] - beta[0], METRIC_W) for s in range(states)]
    sums = [[], []]
    for state in range(states):
        for bit in (0, 1):
            successor = ((state << 1) | bit) % states
            sums[bit].append(rel_alpha[state] + gamma[2 * state + bit] + rel_beta[successor])
    full = maxstar_tree(sums[0]) - maxstar_tree(sums[1])
    removed = full - 4 * prior
    return max(-32, min(31, (removed + 2) >> 2))


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------
def write_vectors(directory, rows):
    """rows: (stimulus word, expected word, check flag) per tick."""
    import os
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "stimulus.hex"), "w") as stimulus, \
         open(os.path.join(directory, "expected.hex"), "w") as expected, \
         open(os.path.join(directory, "check.hex"), "w") as check:
        for word, result, flag in rows:
            stimulus.write(f"{word:x}\n")
            expected.write(f"{result:x}\n")
            check.write(f"{flag:x}\n")
    with open(os.path.join(directory, "count.hex"), "w") as count:
        count.write(f"{len(rows):x}\n")


def random_taps(rng):
    kind = rng.randrange(5)
    if kind == 0:
        return [rng.choice([-128, 127]) for _ in range(5)]
    if kind == 1:
        return [64, 0, 0, 0, 0]
    if kind == 2:
        return [rng.randint(-128, 127) for _ in range(5)]
    if kind == 3:
        # minimum-phase looking response
        return [rng.randint(40, 127), rng.randint(-60, 60), rng.randint(-30, 30),
                rng.randint(-16, 16), rng.randint(-8, 8)]
    return [-128] * 5 if rng.random() < 0.5 else [127] * 5


def pack_taps(taps):
    return pack(taps, 8)
