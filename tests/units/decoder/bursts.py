"""Test bursts for the decoder: GMSK bursts in noise on the sample ring."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from golconda import gmsk  # noqa: E402

RING_SAMPLES = 4096
CRC_POLYNOMIAL = 0x8408


def crc16(bits):
    register = 0xFFFF
    for bit in bits:
        feedback = (register ^ bit) & 1
        register >>= 1
        if feedback:
            register ^= CRC_POLYNOMIAL
    return register ^ 0xFFFF


def stuff(bits):
    out = []
    ones = 0
    for bit in bits:
        out.append(bit)
        ones = ones + 1 if bit else 0
        if ones == 5:
            out.append(0)
            ones = 0
    return out


def burst_levels(rng, data_bits=168, total=272):
    """Channel levels of a burst: training, flag, stuffed data and FCS, flag, then random fill."""
    data = [int(x) for x in rng.integers(0, 2, data_bits)]
    fcs = crc16(data)
    fcs_bits = [(fcs >> k) & 1 for k in range(16)]
    bits = list(gmsk.TRAINING_BITS) + list(gmsk.START_FLAG_BITS)
    bits += stuff(data + fcs_bits) + list(gmsk.START_FLAG_BITS)
    while len(bits) < total:
        bits.append(int(rng.integers(0, 2)))
    return gmsk.nrzi_levels(bits[:total], start_level=1)


def burst_phase(levels, delay, count):
    """Unwrapped GMSK phase in turns at times delay + n, n = 0..count-1, relative to the first training sample."""
    phases = np.array(gmsk.phase_trajectory(levels, 0, 1, levels[-1]), dtype=np.float64)
    steps = np.diff(np.concatenate(([0.0], phases)))
    steps = (steps + 32768) % 65536 - 32768
    unwrapped = np.concatenate(([0.0], np.cumsum(steps))) / 65536.0
    # unwrapped[j] is the phase at time j - 1 (before the first step at time -1)
    times = np.arange(count) - delay
    return np.interp(times + 1.0, np.arange(len(unwrapped)), unwrapped), (times >= -1) & (times < len(phases))


def add_burst(ring, start, levels, amplitude, freq, phase):
    """Add a burst whose first training sample is at ring position start (float), freq and phase in 2**-16 turn."""
    count = len(levels) * 4 + 8
    first = int(math.floor(start)) - 2
    delay = start - first
    gmsk_phase, inside = burst_phase(levels, delay, count)
    times = np.arange(count) - delay
    total = gmsk_phase + (phase + freq * times) / 65536.0
    samples = amplitude * np.exp(2j * np.pi * total) * inside
    index = (first + np.arange(count)) % RING_SAMPLES
    ring[index] += samples


def quantize(ring):
    i = np.clip(np.round(ring.real), -128, 127).astype(int)
    q = np.clip(np.round(ring.imag), -128, 127).astype(int)
    return [(int(a), int(b)) for a, b in zip(i, q)]


def noise(rng, sigma):
    return sigma * (rng.standard_normal(RING_SAMPLES) + 1j * rng.standard_normal(RING_SAMPLES)) / math.sqrt(2.0)
