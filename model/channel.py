# =============================================================================
# channel.py : FTN QPSK channel and whitening design
# =============================================================================

import numpy as np

from fixed_point import sat


# -----------------------------------------------------------------------------
# Channel parameters
# -----------------------------------------------------------------------------

OVERSAMPLE    = 10      # simulation samples per T
TAU           = 0.8     # symbol spacing in T
ROLL_OFF      = 0.3
PULSE_SPAN    = 12      # pulse truncated to +-PULSE_SPAN T
FIR_TAPS      = 8
ISI_TAPS      = 5
SYMBOL_STEP   = int(round(TAU * OVERSAMPLE))
DESIGN_SPAN   = 24      # composite response terms kept on each side


def rrc_pulse():
    dt = 1.0 / OVERSAMPLE
    t = np.arange(-PULSE_SPAN * OVERSAMPLE, PULSE_SPAN * OVERSAMPLE + 1) * dt
    beta = ROLL_OFF
    pulse = np.empty_like(t)
    for index, time in enumerate(t):
        if abs(time) < 1e-12:
            pulse[index] = 1.0 - beta + 4.0 * beta / np.pi
        elif abs(abs(time) - 1.0 / (4.0 * beta)) < 1e-9:
            angle = np.pi / (4.0 * beta)
            pulse[index] = beta / np.sqrt(2.0) * ((1.0 + 2.0 / np.pi) * np.sin(angle)
                                                  + (1.0 - 2.0 / np.pi) * np.cos(angle))
        else:
            numerator = (np.sin(np.pi * time * (1.0 - beta))
                         + 4.0 * beta * time * np.cos(np.pi * time * (1.0 + beta)))
            denominator = np.pi * time * (1.0 - (4.0 * beta * time) ** 2)
            pulse[index] = numerator / denominator
    return pulse / np.sqrt(np.sum(pulse ** 2) * dt)


def pulse_autocorrelation(pulse):
    dt = 1.0 / OVERSAMPLE
    full = np.correlate(pulse, pulse, mode="full") * dt
    centre = len(pulse) - 1
    lags = np.arange(-DESIGN_SPAN, DESIGN_SPAN + 1)
    values = np.zeros(len(lags))
    for index, lag in enumerate(lags):
        position = centre + lag * SYMBOL_STEP
        if 0 <= position < len(full):
            values[index] = full[position]
    return lags, values


# -----------------------------------------------------------------------------
# Matched-filter samples of one rail
# -----------------------------------------------------------------------------

def matched_filter_rail(symbols, noise_variance, delay, rng, pulse):
    """Samples at symbol times delay .. delay+len-1; silence outside the frame."""
    count = len(symbols)
    half = (len(pulse) - 1) // 2
    margin = half + (delay + FIR_TAPS) * SYMBOL_STEP
    length = count * SYMBOL_STEP + 2 * margin
    upsampled = np.zeros(length)
    upsampled[margin:margin + count * SYMBOL_STEP:SYMBOL_STEP] = symbols
    transmitted = np.convolve(upsampled, pulse, mode="same")

    dt = 1.0 / OVERSAMPLE
    noise = rng.standard_normal(length) * np.sqrt(noise_variance / dt)
    received = np.convolve(transmitted + noise, pulse[::-1] * dt, mode="same")
    times = margin + (np.arange(count) + delay) * SYMBOL_STEP
    return received[times]


# -----------------------------------------------------------------------------
# Whitening FIR and ISI response design
# -----------------------------------------------------------------------------

def design_whitening(noise_variance):
    """Unit-tap-constrained MMSE design of the FIR and the ISI target.

    The FIR sees the matched-filter samples at symbol times n + delay .. n +
    delay - 7 and its output approximates sum_i h_i x_{n-i} with h_0 = 1.
    Returns the float FIR, the delay and the float ISI response.
    """
    lags, autocorrelation = pulse_autocorrelation(rrc_pulse())
    g = dict(zip(lags.tolist(), autocorrelation.tolist()))
    squared = np.convolve(autocorrelation, autocorrelation)
    g2 = dict(zip(range(-2 * DESIGN_SPAN, 2 * DESIGN_SPAN + 1), squared.tolist()))
    covariance = np.array([[g2.get(i - j, 0.0) + noise_variance * g.get(i - j, 0.0)
                            for j in range(FIR_TAPS)] for i in range(FIR_TAPS)])

    best = None
    for delay in range(FIR_TAPS):
        cross = np.array([[g.get(delay - j + i, 0.0) for i in range(ISI_TAPS)]
                          for j in range(FIR_TAPS)])
        error = np.eye(ISI_TAPS) - cross.T @ np.linalg.solve(covariance, cross)
        target = np.linalg.solve(error, np.eye(ISI_TAPS)[:, 0])
        mse = 1.0 / target[0]
        target = target / target[0]
        fir = np.linalg.solve(covariance, cross @ target)
        if not minimum_phase(target):
            continue
        if best is None or mse < best[0]:
            best = (mse, delay, fir, target)

    if best is None:
        raise RuntimeError("no minimum-phase design found")
    _, delay, fir, target = best
    return fir, delay, target


def minimum_phase(response):
    roots = np.roots(response)
    return bool(np.all(np.abs(roots) < 1.0))


def input_scale(noise_variance, peak=120.0):
    """Quantizer LSB per matched-filter unit: noiseless peak plus four sigma at peak."""
    _, autocorrelation = pulse_autocorrelation(rrc_pulse())
    return peak / (np.sum(np.abs(autocorrelation)) + 4.0 * np.sqrt(noise_variance))


def quantize_design(fir, delay, noise_variance, input_scale, isi_sum_target=100.0,
                    fir_peak_target=120.0):
    """Scale the FIR to Q1.6 taps and the ISI response to whitened-sample LSBs."""
    lags, autocorrelation = pulse_autocorrelation(rrc_pulse())
    g = dict(zip(lags.tolist(), autocorrelation.tolist()))
    composite = lambda taps: np.array([sum(taps[j] * g.get(delay + i - j, 0.0)
                                           for j in range(FIR_TAPS))
                                       for i in range(-DESIGN_SPAN, DESIGN_SPAN)])

    base = composite(fir) * input_scale
    window = slice(DESIGN_SPAN, DESIGN_SPAN + ISI_TAPS)
    gain = min(isi_sum_target / np.sum(np.abs(base[window])),
               fir_peak_target / 64.0 / np.max(np.abs(fir)))
    taps = np.array([int(sat(int(round(64.0 * gain * value)), 8)) for value in fir])

    effective = composite(taps / 64.0) * input_scale
    isi = np.array([int(sat(int(round(value)), 8)) for value in effective[window]])
    residual = effective.copy()
    residual[window] -= isi
    gram = np.array([[g.get(i - j, 0.0) for j in range(FIR_TAPS)] for i in range(FIR_TAPS)])
    noise = noise_variance * input_scale ** 2 * float((taps / 64.0) @ gram @ (taps / 64.0))
    rounding = 1.0 / 12.0 * (1.0 + float(np.sum((taps / 64.0) ** 2)))
    total = noise + float(np.sum(residual ** 2)) + rounding
    return taps, isi, total


def choose_bm_shift(variance):
    """Branch metric unit is 1/8 nat: (r - y)^2 >> K approximates 4 (r - y)^2 / variance."""
    return int(min(15, max(0, round(np.log2(variance / 4.0)))))
