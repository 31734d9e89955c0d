"""SOQPSK-TG transmitter and channel"""

import numpy as np

TAPS = 12
SAMPLE_MIN = -32
SAMPLE_MAX = 31
TAP_MIN = -512
TAP_MAX = 511
PREAMBLE_TAIL = 8


def modulate(bits):
    """Half-bit samples, x[2k] at the middle of period k and x[2k+1] at its end."""
    # Start at phase 0 after two +1 bits, the state that fixes the phase reference.
    a = np.concatenate(([1, 1], 2 * np.asarray(bits, dtype=np.int64) - 1))
    k = np.arange(len(bits))

    # run the precoder and accumulate the phase
    sign = np.where(k % 2 == 1, 1, -1)
    alpha = sign * a[1:-1] * (a[2:] - a[:-2]) / 2
    end_phase = np.cumsum(alpha) * np.pi / 2
    start_phase = end_phase - alpha * np.pi / 2

    # sample half-way through the phase change at mid-bit
    x = np.empty(2 * len(bits), dtype=complex)
    x[0::2] = np.exp(1j * (start_phase + alpha * np.pi / 4))
    x[1::2] = np.exp(1j * end_phase)
    return x


def random_channel(rng, gain=(120, 200), centre=(5, 6), spread=0.5, decay=0.6, last=None):
    """Twelve complex taps in reference units (1/8 sample LSB)."""
    main = int(rng.integers(centre[0], centre[1] + 1))
    size = rng.uniform(*gain)
    taps = np.zeros(TAPS, dtype=complex)
    for i in range(TAPS):
        if i == main:
            magnitude = size
        else:
            magnitude = size * spread * decay ** (abs(i - main) - 1) * rng.uniform(0.2, 1.0)
        taps[i] = magnitude * np.exp(2j * np.pi * rng.uniform())

    # set a strong twelfth tap
    if last is not None:
        taps[TAPS - 1] = size * rng.uniform(*last) * np.exp(2j * np.pi * rng.uniform())
    return taps


def quantize_taps(taps):
    """10-bit estimate as a list of (i, q) integers."""
    values = []
    for tap in taps:
        tap_i = int(np.clip(np.floor(tap.real + 0.5), TAP_MIN, TAP_MAX))
        tap_q = int(np.clip(np.floor(tap.imag + 0.5), TAP_MIN, TAP_MAX))
        values.append((tap_i, tap_q))
    return values


def noise_sigma(taps, ebn0_db):
    """Noise per component in sample LSBs. Eb is the tap energy of a bit's two samples."""
    if ebn0_db is None:
        return 0.0
    sample_power = np.sum(np.abs(np.asarray(taps) / 8) ** 2)
    return float(np.sqrt(sample_power / 10 ** (ebn0_db / 10)))


def receive(x, taps, sigma, rng):
    """Received samples in sample LSBs, unquantized, shape (bits, 2) complex."""
    # The signal before the first sample is taken as the phase-0 preamble.
    padded = np.concatenate((np.ones(TAPS - 1, dtype=complex), x))
    y = np.convolve(padded, np.asarray(taps))[TAPS - 1:TAPS - 1 + len(x)] / 8
    if sigma > 0:
        y = y + sigma * (rng.standard_normal(len(y)) + 1j * rng.standard_normal(len(y)))
    return y.reshape(-1, 2)


def quantize_samples(y):
    """6-bit samples per bit as (s0_i, s0_q, s1_i, s1_q)."""
    parts = np.stack((y[:, 0].real, y[:, 0].imag, y[:, 1].real, y[:, 1].imag), axis=1)
    return np.clip(np.floor(parts + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)


def transmit(rng, bits, taps, ebn0_db=None, tail=PREAMBLE_TAIL):
    """6-bit samples of a packet sent after random preamble-tail bits."""
    preamble = rng.integers(0, 2, tail)
    x = modulate(np.concatenate((preamble, bits)))
    y = receive(x, taps, noise_sigma(taps, ebn0_db), rng)
    return quantize_samples(y[tail:])
