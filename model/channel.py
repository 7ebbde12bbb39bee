# ----------------------------------------------------------------------------
# channel.py    read-channel model for test sectors with a splice
# ----------------------------------------------------------------------------

import math

import numpy as np

from .wsr_model import RESET_CONFIG, SECTOR_SAMPLES, TEMPLATE_TAPS

# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

NOMINAL_SNR_DB = 12.0

# Sample value of one NRZ unit, so that the target levels are 0 and +/-64
SAMPLE_UNIT = 32

# Old data reads at a fraction of the new amplitude and at its own bit phase
OLD_AMPLITUDE = (0.35, 0.65)

# Truncation of the transition response, in samples on each side
RESPONSE_SPAN = 24

# LLR units for one step of the 4-bit soft value
LLR_STEP = 2.0

# ----------------------------------------------------------------------------
# Write-abort signature
# ----------------------------------------------------------------------------

# Shut-down sequence of the write driver, in NRZ bits of fixed polarity, that
# ends at the splice
ABORT_PATTERN = (+1, +1, -1, -1) * 7 + (+1, +1, -1)

# Phases over which the template averages the first old-data transition
TEMPLATE_PHASES = 64


def noise_sigma(snr_db):
    """Noise deviation for an SNR given as new-data signal power over noise power."""
    signal_power = 2.0 * SAMPLE_UNIT ** 2
    return math.sqrt(signal_power / 10.0 ** (snr_db / 10.0))


def make_bits(rng, count=SECTOR_SAMPLES):
    return rng.choice(np.array([-1, 1], dtype=np.int64), size=count)


def transition_response(phase):
    """PR4 response to a unit transition at fraction phase of a bit cell, as taps from -RESPONSE_SPAN."""
    t = np.arange(-RESPONSE_SPAN, RESPONSE_SPAN + 2) - phase
    return np.sinc(t) + np.sinc(t - 1.0)


def soft_values(samples, sigma):
    """4-bit LLR of the precoded bit of each sample, positive where a one is more likely."""
    y = np.asarray(samples, dtype=np.float64)
    scale = 2.0 * SAMPLE_UNIT / sigma ** 2
    argument = np.abs(scale * y)
    log_cosh = argument + np.log1p(np.exp(-2.0 * argument)) - math.log(2.0)
    llr = log_cosh - 2.0 * SAMPLE_UNIT ** 2 / sigma ** 2
    return np.clip(np.rint(llr / LLR_STEP), -8, 7).astype(np.int64)


def quantize(y, rng, sigma):
    noisy = y + rng.normal(0.0, sigma, size=y.shape)
    return np.clip(np.rint(noisy), -128, 127).astype(np.int64)


def make_sector(rng, splice, snr_db=NOMINAL_SNR_DB, old_bits=None,
                amplitude=None, phase=None):
    """Retry read of a sector whose write current stopped before sample splice.

    Returns (samples, soft, true_splice) as integer arrays of samples (-128
    to 127) and soft values (-8 to 7), and true_splice, the first sample of
    old data (None for a sector without a splice, given as splice=None). old_bits is the
    sector's old NRZ data, which the same bits given to make_last_good_read
    read cleanly. amplitude and phase of the old data are drawn from rng
    when not given.
    """
    if old_bits is None:
        old_bits = make_bits(rng)
    if amplitude is None:
        amplitude = rng.uniform(*OLD_AMPLITUDE)
    if phase is None:
        phase = rng.uniform(0.0, 1.0)
    new_bits = make_bits(rng, SECTOR_SAMPLES + 2)

    # New data and abort pattern on the bit grid, held after the splice
    levels = new_bits.copy()
    if splice is not None:
        first = max(splice - len(ABORT_PATTERN), 0)
        pattern = np.array(ABORT_PATTERN[len(ABORT_PATTERN) - (splice - first):], dtype=np.int64)
        levels[first + 2:splice + 2] = pattern
        levels[splice + 2:] = ABORT_PATTERN[-1]
    y = SAMPLE_UNIT * (levels[2:] - levels[:-2]).astype(np.float64)

    # Old data from the splice on, at its own amplitude and bit phase
    if splice is not None and splice < SECTOR_SAMPLES:
        steps = np.zeros(SECTOR_SAMPLES)
        old = amplitude * old_bits[splice:].astype(np.float64)
        steps[splice] = old[0] - ABORT_PATTERN[-1]
        steps[splice + 1:] = np.diff(old)
        old_signal = np.convolve(steps, transition_response(phase))
        y += SAMPLE_UNIT * old_signal[RESPONSE_SPAN:RESPONSE_SPAN + SECTOR_SAMPLES]

    sigma = noise_sigma(snr_db)
    samples = quantize(y, rng, sigma)
    true_splice = None if splice is None else int(splice)
    return samples, soft_values(samples, sigma), true_splice


def make_last_good_read(rng, old_bits, snr_db=NOMINAL_SNR_DB):
    """Clean read of the sector's old data, as (samples, soft)."""
    levels = np.concatenate((old_bits[:2], old_bits)).astype(np.int64)
    y = SAMPLE_UNIT * (levels[2:] - levels[:-2]).astype(np.float64)
    sigma = noise_sigma(snr_db)
    samples = quantize(y, rng, sigma)
    return samples, soft_values(samples, sigma)


def signature_template():
    """Coefficients matched to the mean signature, in units of SAMPLE_UNIT."""
    count = len(ABORT_PATTERN)
    levels = np.zeros(TEMPLATE_TAPS + 2)
    levels[2:count + 2] = ABORT_PATTERN
    levels[count + 2:] = ABORT_PATTERN[-1]
    mean = levels[2:] - levels[:-2]
    mean[:2] = ABORT_PATTERN[:2]

    # First old-data transition, whose mean step returns the level to zero
    tail = np.zeros(TEMPLATE_TAPS - count)
    for phase in (np.arange(TEMPLATE_PHASES) + 0.5) / TEMPLATE_PHASES:
        response = transition_response(phase)
        tail += response[RESPONSE_SPAN:RESPONSE_SPAN + len(tail)]
    mean[count:] -= ABORT_PATTERN[-1] * tail / TEMPLATE_PHASES
    return tuple(int(v) for v in np.clip(np.rint(mean), -2, 2))


def nominal_config(substitute=False):
    """Reset configuration with the signature template, as the tolerance run uses it."""
    return RESET_CONFIG._replace(control=int(bool(substitute)), template=signature_template())
