"""Correlator bank: partial sums, 32-point FFT and bin search."""

import numpy as np

from golconda import gmsk

RING_SAMPLES = 4096
SLOT_SAMPLES = 1024
REFERENCE_SAMPLES = 128
SUMS = 32
FFT_POINTS = 32
FFT_STAGES = 5
DATA_BITS = 16
TWIDDLE_SCALE = 256
TWIDDLE_SHIFT = 9
METRIC_MAX = 2047
SUM_BITS = 22

REFERENCE = gmsk.reference_waveform()
REFERENCE_I = np.array([r[0] for r in REFERENCE], dtype=np.int64)
REFERENCE_Q = np.array([r[1] for r in REFERENCE], dtype=np.int64)


def _clip(value):
    return max(-TWIDDLE_SCALE, min(TWIDDLE_SCALE - 1, value))


def twiddle(t):
    """9-bit twiddle W_t = e^(-j 2 pi t / 32) as (re, im)."""
    angle = 2.0 * np.pi * t / FFT_POINTS
    return _clip(int(round(TWIDDLE_SCALE * np.cos(angle)))), -_clip(int(round(TWIDDLE_SCALE * np.sin(angle))))


TWIDDLES = [twiddle(t) for t in range(FFT_POINTS // 2)]


def _wrap(value, bits=DATA_BITS):
    # keep the low bits as a signed value, as the registers do
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def bit_reverse(value, bits=5):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def butterfly(a_re, a_im, b_re, b_im, t):
    """One DIF butterfly on numpy arrays (or ints): returns upper and lower outputs."""
    w_re, w_im = TWIDDLES[t]
    upper_re = _wrap((a_re + b_re + 1) >> 1)
    upper_im = _wrap((a_im + b_im + 1) >> 1)
    d_re = a_re - b_re
    d_im = a_im - b_im
    lower_re = _wrap((d_re * w_re - d_im * w_im + (1 << (TWIDDLE_SHIFT - 1))) >> TWIDDLE_SHIFT)
    lower_im = _wrap((d_re * w_im + d_im * w_re + (1 << (TWIDDLE_SHIFT - 1))) >> TWIDDLE_SHIFT)
    return upper_re, upper_im, lower_re, lower_im


def _ring_arrays(ring, channel):
    samples = np.asarray(ring[channel], dtype=np.int64)
    return samples[:, 0], samples[:, 1]


def partial_sums(ring_i, ring_q, slot, offsets):
    """Partial sums P_j (re, im), shape (offsets, 32), for numpy ring arrays."""
    offsets = np.asarray(offsets, dtype=np.int64)
    index = (SLOT_SAMPLES * slot + offsets[:, None] + np.arange(REFERENCE_SAMPLES)[None, :]) % RING_SAMPLES
    x_i = ring_i[index]
    x_q = ring_q[index]
    product_re = x_i * REFERENCE_I + x_q * REFERENCE_Q
    product_im = x_q * REFERENCE_I - x_i * REFERENCE_Q
    sums_re = product_re.reshape(len(offsets), SUMS, 4).sum(axis=2)
    sums_im = product_im.reshape(len(offsets), SUMS, 4).sum(axis=2)
    return sums_re, sums_im


def fft(sums_re, sums_im):
    """32-point DIF FFT on arrays of shape (offsets, 32); returns bins in natural order."""
    data_re = np.array(sums_re, dtype=np.int64).copy()
    data_im = np.array(sums_im, dtype=np.int64).copy()
    for stage in range(FFT_STAGES):
        half = FFT_POINTS >> (stage + 1)
        for upper in range(FFT_POINTS):
            if upper & half:
                continue
            lower = upper + half
            t = (upper & (half - 1)) << stage
            result = butterfly(data_re[:, upper], data_im[:, upper], data_re[:, lower], data_im[:, lower], t)
            data_re[:, upper], data_im[:, upper], data_re[:, lower], data_im[:, lower] = result
    order = [bit_reverse(b) for b in range(FFT_POINTS)]
    return data_re[:, order], data_im[:, order]


def _spectra(ring, channel, slot, offsets):
    ring_i, ring_q = _ring_arrays(ring, channel)
    sums_re, sums_im = partial_sums(ring_i, ring_q, slot, offsets)
    return fft(sums_re, sums_im)


def best_bins(bins_re, bins_im):
    """Power of every bin, best bin (ties to the lowest) and its power."""
    power = bins_re * bins_re + bins_im * bins_im
    best = np.argmax(power, axis=1)
    return power, best, power[np.arange(len(best)), best]


def metric(power, metric_shift):
    return np.minimum(METRIC_MAX, np.asarray(power) >> metric_shift)


def score(ring, channel, slot, offset):
    """The 32 FFT outputs (i, q) of one offset in natural bin order."""
    bins_re, bins_im = _spectra(ring, channel, slot, [offset])
    return [(int(bins_re[0, b]), int(bins_im[0, b])) for b in range(FFT_POINTS)]


def scan(ring, channel, slot, metric_shift, offset=0, count=2048):
    """Metric entries (bin, metric) of count offsets from offset on, and the window sum."""
    offsets = np.arange(offset, offset + count)
    bins_re, bins_im = _spectra(ring, channel, slot, offsets)
    _, best, best_power = best_bins(bins_re, bins_im)
    metrics = metric(best_power, metric_shift)
    entries = [(int(b), int(m)) for b, m in zip(best, metrics)]
    window_sum = int(metrics.sum()) & ((1 << SUM_BITS) - 1)
    return entries, window_sum


def rescore(ring, channel, slot, offset, count, bin):
    """Results (offset, bin, i, q, power) for bins bin-1, bin, bin+1 of every offset, in output order."""
    offsets = np.arange(offset, offset + count)
    bins_re, bins_im = _spectra(ring, channel, slot, offsets)
    results = []
    for row, k in enumerate(offsets):
        for step in (-1, 0, 1):
            b = (bin + step) % FFT_POINTS
            i = int(bins_re[row, b])
            q = int(bins_im[row, b])
            results.append((int(k) % 2048, b, i, q, i * i + q * q))
    return results


def metric_words(entries, offset=0, old_words=None):
    """Metric store contents after a scan: 512 words, entry k at word k >> 2, lane k & 3.

    Lanes that the scan does not cover keep their old value (old_words, zero if not given).
    """
    words = list(old_words) if old_words is not None else [0] * 512
    for n, (b, m) in enumerate(entries):
        k = (offset + n) % 2048
        lane = k & 3
        entry = (b << 11) | m
        words[k >> 2] = (words[k >> 2] & ~(0xFFFF << (16 * lane))) | (entry << (16 * lane))
    return words


def reference_rtl():
    """Text of the reference table module for the RTL."""
    lines = [
        "// Correlator reference table, generated by model/golconda/make_bank_reference.py",
        "module golconda_bank_reference (",
        "  input  logic [4:0]  index,",
        "  output logic [31:0] samples",
        ");",
        "",
        "  // four samples per partial sum, I in [3:0] and Q in [7:4] of each byte",
        "  always_comb begin",
        "    case (index)",
    ]
    for j in range(SUMS):
        value = 0
        for m in range(4):
            i, q = REFERENCE[4 * j + m]
            value |= ((i & 15) | ((q & 15) << 4)) << (8 * m)
        lines.append("      5'd%d: samples = 32'h%08x;" % (j, value))
    lines += [
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"
