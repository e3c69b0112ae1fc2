"""Candidate fit: rescoring around the peak, timing, frequency and phase, bit-exact with golconda_fit."""

import math

BINS = 32
BIN_STEP = 512
TURN = 1 << 16
MAX_MOVES = 4
OFFSET_LOW = 1
OFFSET_HIGH = 2046
STEP_LIMIT = 4

# CORDIC
CORDIC_STEPS = 14
ARCTANGENT = [round(math.atan(2.0 ** -i) * TURN / (2.0 * math.pi)) for i in range(CORDIC_STEPS)]

# interpolation quotients: 512 * projection / scale and 32 * slope / curvature
POWER_BITS = 16
DIVISOR_BITS = 16
FREQUENCY_SHIFT = 0
FREQUENCY_COUNT = 11
FREQUENCY_LIMIT = 1023
TIMING_SHIFT = 1
TIMING_COUNT = 8
TIMING_LIMIT = 127

# phase of the bin value, relative to the first training sample: 1.5 samples per bin step, 62.5 per unit
BIN_PHASE = 768


def cordic_vector(x, y):
    """Rotate (x, y) onto the positive x axis; return x (gain 1.6468), the angle and the rotation signs."""
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = TURN // 2
    signs = []
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += ARCTANGENT[i]
            signs.append(1)
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= ARCTANGENT[i]
            signs.append(0)
    return x, angle % TURN, signs


def cordic_replay(x, y, flip, signs):
    """Rotate (x, y) by the steps recorded in a vectoring pass; return x."""
    if flip:
        x, y = -x, -y
    for i, sign in enumerate(signs):
        if sign:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
    return x


def divide(numerator, denominator, shift, count, limit):
    """Rounded quotient |numerator| * 2**(count - 1 - shift) / denominator, signed, for denominator > 0.

    Both operands are first scaled down until the denominator has DIVISOR_BITS bits. The quotient is found
    one bit at a time, and all ones when it would not fit in count bits.
    """
    while denominator >= 1 << DIVISOR_BITS:
        denominator >>= 1
        numerator >>= 1
    divisor = denominator << shift
    remainder = abs(numerator)
    if remainder >= 2 * divisor:
        quotient = (1 << count) - 1
    else:
        quotient = 0
        for _ in range(count):
            bit = remainder >= divisor
            if bit:
                remainder -= divisor
            quotient = quotient << 1 | bit
            remainder <<= 1
    quotient = min((quotient + 1) >> 1, limit)
    return -quotient if numerator < 0 else quotient


def timing_offset(minus, centre, plus):
    """Peak of a parabola through three powers, in 1/64 sample from the centre."""
    while (minus | centre | plus) >= 1 << POWER_BITS:
        minus >>= 1
        centre >>= 1
        plus >>= 1
    curvature = 2 * centre - minus - plus
    if curvature <= 0:
        return 0
    return divide(plus - minus, curvature, TIMING_SHIFT, TIMING_COUNT, TIMING_LIMIT)


def fine_frequency(minus, centre, plus):
    """Frequency offset from the bin centre in 2**-16 turn per sample, from three complex bin values."""
    numerator = (minus[0] - plus[0], minus[1] - plus[1])
    denominator = (2 * centre[0] - minus[0] - plus[0], 2 * centre[1] - minus[1] - plus[1])
    flip = denominator[0] < 0
    scale, _, signs = cordic_vector(*denominator)
    if scale == 0:
        return 0
    projection = cordic_replay(numerator[0], numerator[1], flip, signs)
    return divide(projection, scale, FREQUENCY_SHIFT, FREQUENCY_COUNT, FREQUENCY_LIMIT)


def fit(candidate, rescore):
    """Refine a candidate (offset, bin, metric); rescore(offset, count, bin) gives the bank's rescore results."""
    offset, centre_bin, metric = candidate
    offset = min(max(offset, OFFSET_LOW), OFFSET_HIGH)
    for move in range(MAX_MOVES + 1):
        results = rescore(offset - 1, 3, centre_bin)
        powers = [r[4] for r in results]
        best = 0
        for index in range(1, 9):
            if powers[index] > powers[best]:
                best = index
        if best == 4 or move == MAX_MOVES:
            break
        offset = min(max(offset + best // 3 - 1, OFFSET_LOW), OFFSET_HIGH)
        centre_bin = (centre_bin + best % 3 - 1) % BINS

    # timing and frequency, with their coupling through the reference removed
    timing = timing_offset(powers[1], powers[4], powers[7])
    measured = fine_frequency(*[(r[2], r[3]) for r in results[3:6]])
    delay = timing - (timing >> 4) - (measured >> 3) - (measured >> 5) - (measured >> 6)
    residual = measured - (delay >> 1) + (delay >> 3) - (delay >> 5)
    step = min(max((delay + 8) >> 4, -STEP_LIMIT), STEP_LIMIT)
    position = 4 * offset + step
    signed_bin = centre_bin - BINS if centre_bin >= BINS // 2 else centre_bin
    freq = signed_bin * BIN_STEP + residual

    # phase at the first training sample
    _, angle, _ = cordic_vector(results[4][2], results[4][3])
    phase = angle - BIN_PHASE * signed_bin - 63 * residual + (residual >> 1)
    phase += (freq * step) >> 2
    return dict(offset=position >> 2, frac=position & 3, freq=freq, phase=phase % TURN, metric=metric)
