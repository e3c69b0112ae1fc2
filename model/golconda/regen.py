"""Regenerator: remodulation, re-estimation, gain fit and in-place subtraction."""

import math

import numpy as np

from golconda import gmsk

RING_SAMPLES = 4096
SLOT_SAMPLES = 1024
FINE_PER_SAMPLE = 4
FINE_PER_BIT = gmsk.SAMPLES_PER_BIT * FINE_PER_SAMPLE
AMPLITUDE = 127
TABLE_BITS = 9
TABLE_QUARTER = 1 << (TABLE_BITS - 2)
TABLE_SHIFT = gmsk.PHASE_BITS - TABLE_BITS
TABLE_ROUND = 1 << (TABLE_SHIFT - 1)
GAIN_FRACTION = 10
QUOTIENT_BITS = 12
CORRECTION_BITS = 9
CORRELATION_BITS = 26
TURN = 1 << 16
POSITIONS = 4 * RING_SAMPLES

# re-estimation: quarter angles by a vectoring CORDIC, then the best of five positions
CORDIC_STEPS = 8
CORDIC_INPUT_SHIFT = 8
CORDIC_BITS = 20
ARCTANGENT = [round(math.atan(2.0 ** -i) * TURN / (2.0 * math.pi)) for i in range(CORDIC_STEPS)]
SLOPE_WEIGHTS = (3, 4, 3)
SLOPE_BITS = 20
SEARCH_ORDER = (0, -1, 1, -2, 2)


def _fine_steps():
    # the pulse's phase at 16 points per bit, rounded as the common step table is
    whole = gmsk._cumulative_phase(2.0)
    points = gmsk.PULSE_BITS * FINE_PER_BIT
    cumulative = []
    for k in range(points + 1):
        end = -1.0 + k / FINE_PER_BIT
        fraction = gmsk._cumulative_phase(end) / whole if k > 0 else 0.0
        cumulative.append(round(fraction * gmsk.QUARTER_TURN))
    cumulative[-1] = gmsk.QUARTER_TURN
    steps = [cumulative[k + 1] - cumulative[k] for k in range(points)]
    for k in range(gmsk.PULSE_SAMPLES):
        assert sum(steps[FINE_PER_SAMPLE * k:FINE_PER_SAMPLE * (k + 1)]) == gmsk.PHASE_STEPS[k]
    return steps


FINE_STEPS = _fine_steps()


def _delayed_step_table():
    """Step of sample m of bit n, delayed by frac quarter samples.

    Index: frac * 64 + m * 16 + pattern, pattern = levels (n-2, n-1, n, n+1) as bits 3..0.
    """
    table = []
    for frac in range(4):
        for m in range(gmsk.SAMPLES_PER_BIT):
            for pattern in range(16):
                levels = [1 if (pattern >> (3 - k)) & 1 else -1 for k in range(4)]
                step = 0
                first = FINE_PER_BIT * 2 + FINE_PER_SAMPLE * m - frac
                for fine in range(first, first + FINE_PER_SAMPLE):
                    # symbol k (bit 0..3 here, bit n = 2) starts its pulse one bit early
                    for k in range(4):
                        position = fine - FINE_PER_BIT * (k - 1)
                        if 0 <= position < len(FINE_STEPS):
                            step += levels[k] * FINE_STEPS[position]
                table.append(step)
    for m in range(gmsk.SAMPLES_PER_BIT):
        for pattern in range(16):
            assert table[m * 16 + pattern] == gmsk.STEP_TABLE[pattern & 7][m]
    return table


DELAYED_STEPS = _delayed_step_table()


def _quarter_sine():
    return [int(math.floor(AMPLITUDE * math.sin(2.0 * math.pi * k / (4 * TABLE_QUARTER)) + 0.5))
            for k in range(TABLE_QUARTER + 1)]


QUARTER_SINE = _quarter_sine()


def cos_sin(index):
    quadrant = (index >> (TABLE_BITS - 2)) & 3
    k = index & (TABLE_QUARTER - 1)
    low = QUARTER_SINE[k]
    high = QUARTER_SINE[TABLE_QUARTER - k]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


COS_TABLE = np.array([cos_sin(index)[0] for index in range(1 << TABLE_BITS)], dtype=np.int64)
SIN_TABLE = np.array([cos_sin(index)[1] for index in range(1 << TABLE_BITS)], dtype=np.int64)


def burst_start(slot, offset):
    return (SLOT_SAMPLES * slot + offset) % RING_SAMPLES


def remodulate(levels, length, frac, freq, phase):
    """Return (i, q) arrays of the 4*length reference samples."""
    levels = [int(level) & 1 for level in levels[:length]]
    count = 4 * length
    steps = np.empty(count, dtype=np.int64)
    for j in range(count):
        n = j >> 2
        m = j & 3
        pattern = 0
        for k in range(4):
            index = n - 2 + k
            if index < 0:
                level = 1
            elif index >= length:
                level = levels[length - 1]
            else:
                level = levels[index]
            pattern = (pattern << 1) | level
        steps[j] = DELAYED_STEPS[frac * 64 + m * 16 + pattern]
    freq = freq - (1 << 16) if freq & 0x8000 else freq
    accumulator = (phase + TABLE_ROUND + np.cumsum(steps) + freq * np.arange(count)) & 0xFFFF
    index = accumulator >> TABLE_SHIFT
    return COS_TABLE[index], SIN_TABLE[index]


def divide(correlation, denominator):
    # Sample magnitudes up to 128 sqrt(2) and reference magnitudes below 128 keep the quotient
    # below 2**12. A negative sum is taken as its ones' complement.
    magnitude = correlation if correlation >= 0 else -correlation - 1
    quotient = (magnitude << (GAIN_FRACTION + 1)) // denominator
    assert quotient < (1 << QUOTIENT_BITS)
    value = (quotient + 1) >> 1
    return -value if correlation < 0 else value


def gain(correlation_i, correlation_q, length):
    denominator = length * 4 * AMPLITUDE * AMPLITUDE
    return divide(correlation_i, denominator), divide(correlation_q, denominator)


def correlate(ring, channel, position, levels, length, freq, phase):
    """Per-sample products x conj(s) of the burst at a quarter-sample position, and its reference.

    The position counts quarter samples round the ring, 4 x ring index + delay.
    """
    start = (position >> 2) % RING_SAMPLES
    frac = position & 3
    reference_i, reference_q = remodulate(levels, length, frac, freq, phase)
    indices = (start + np.arange(4 * length)) % RING_SAMPLES
    samples = ring[channel]
    x_i = np.array([samples[index][0] for index in indices], dtype=np.int64)
    x_q = np.array([samples[index][1] for index in indices], dtype=np.int64)
    product_i = x_i * reference_i + x_q * reference_q
    product_q = x_q * reference_i - x_i * reference_q
    return product_i, product_q, (indices, x_i, x_q, reference_i, reference_q)


def cordic_vector(x, y):
    """Rotate (x, y) onto the positive x axis; return x (gain 1.6468) and the angle in 2**-16 turn.

    The half-turn pre-rotation takes the ones' complement of both parts.
    """
    angle = 0
    if x < 0:
        x, y = ~x, ~y
        angle = TURN // 2
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += ARCTANGENT[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= ARCTANGENT[i]
        assert -(1 << (CORDIC_BITS - 1)) <= min(x, y) and max(x, y) < 1 << (CORDIC_BITS - 1)
    return x, angle % TURN


def vector_input(value):
    # the top bits of a 26-bit correlation sum
    assert -(1 << (CORRELATION_BITS - 1)) <= value < 1 << (CORRELATION_BITS - 1)
    return int(value) >> CORDIC_INPUT_SHIFT


def signed16(value):
    value &= TURN - 1
    return value - TURN if value & (TURN >> 1) else value


def frequency_correction(slope, length):
    """Least-squares slope sum over 10 x length, rounded half up, by the gain's restoring division."""
    magnitude = slope if slope >= 0 else -slope - 1
    quotient = (magnitude << (GAIN_FRACTION + 1)) // (10 * length << GAIN_FRACTION)
    assert quotient < (1 << QUOTIENT_BITS)
    value = (quotient + 1) >> 1
    return -value if slope < 0 else value


def estimate_frequency(ring, channel, position, levels, length, freq, phase):
    """Frequency correction from the angles of the four quarter sums; return (correction, angles)."""
    product_i, product_q, _ = correlate(ring, channel, position, levels, length, freq, phase)
    angles = []
    for quarter in range(4):
        part = slice(quarter * length, (quarter + 1) * length)
        _, angle = cordic_vector(vector_input(np.sum(product_i[part])), vector_input(np.sum(product_q[part])))
        angles.append(angle)
    slope = 0
    for quarter, weight in zip(range(1, 4), SLOPE_WEIGHTS):
        slope += weight * signed16(angles[quarter] - angles[quarter - 1])
    assert -(1 << (SLOPE_BITS - 1)) <= slope < 1 << (SLOPE_BITS - 1)
    return frequency_correction(slope, length), angles


def search_position(ring, channel, position, levels, length, freq, phase):
    """Quarter-sample step of the largest correlation magnitude; return (delta, magnitudes by delta)."""
    best = None
    magnitudes = {}
    for delta in SEARCH_ORDER:
        product_i, product_q, _ = correlate(ring, channel, (position + delta) % POSITIONS, levels, length,
                                            freq, phase)
        magnitude, _ = cordic_vector(vector_input(np.sum(product_i)), vector_input(np.sum(product_q)))
        magnitudes[delta] = magnitude
        if best is None or magnitude > magnitudes[best]:
            best = delta
    return best, magnitudes


def cancel(ring, channel, slot, params, levels, length, report=None):
    """Subtract the remodulated burst from ring[channel] in place; return the gain (i, q).

    The frequency and the quarter-sample position are first re-estimated over the whole burst.
    When report is a dict, the corrected frequency, the chosen step and the position are put in it.
    """
    if length <= 0:
        return 0, 0
    phase = params["phase"] & 0xFFFF
    freq = params["freq"] & 0xFFFF
    position = (4 * burst_start(slot, params["offset"]) + params["frac"]) % POSITIONS

    # frequency from the quarter angles
    correction, angles = estimate_frequency(ring, channel, position, levels, length, freq, phase)
    freq = (freq + correction) & 0xFFFF

    # position of the largest correlation
    delta, magnitudes = search_position(ring, channel, position, levels, length, freq, phase)
    position = (position + delta) % POSITIONS

    # gain from the winning position
    product_i, product_q, (indices, x_i, x_q, reference_i, reference_q) = correlate(
        ring, channel, position, levels, length, freq, phase)
    correlation_i = int(np.sum(product_i))
    correlation_q = int(np.sum(product_q))
    gain_i, gain_q = gain(correlation_i, correlation_q, length)

    # subtract the rounded, scaled reference
    product_i = gain_i * reference_i - gain_q * reference_q
    product_q = gain_i * reference_q + gain_q * reference_i
    half = 1 << (GAIN_FRACTION - 1)
    correction_i = (product_i + half) >> GAIN_FRACTION
    correction_q = (product_q + half) >> GAIN_FRACTION
    limit = 1 << (CORRECTION_BITS - 1)
    assert np.all(np.abs(correction_i) < limit) and np.all(np.abs(correction_q) < limit)
    out_i = np.clip(x_i - correction_i, -128, 127)
    out_q = np.clip(x_q - correction_q, -128, 127)
    samples = ring[channel]
    for k, index in enumerate(indices):
        samples[index] = (int(out_i[k]), int(out_q[k]))
    if report is not None:
        report.update(freq=freq, correction=signed16(correction), angles=angles, delta=delta,
                      magnitudes=magnitudes, position=position, gain=(gain_i, gain_q))
    return gain_i, gain_q
