"""Demodulator and 16-state Viterbi detector, bit-exact with golconda_demod and golconda_viterbi."""

import math

import numpy as np

from golconda import gmsk

RING_SAMPLES = 4096
SLOT_SAMPLES = 1024
TURN = gmsk.PHASE_ONE_TURN

# derotation
ROTATION_SCALE = 127
ROTATION_SHIFT = 9

# pattern correlation
PATTERN_SCALE = 31
BRANCH_SHIFT = 7
BRANCH_LIMIT = 63

# detector
METRIC_BITS = 12
METRIC_MASK = (1 << METRIC_BITS) - 1
METRIC_HALF = 1 << (METRIC_BITS - 1)
METRIC_FLOOR = 512
SURVIVOR_DEPTH = 64
DATA_STEPS = 256
FLUSH_STEPS = SURVIVOR_DEPTH - 2
SAMPLES = gmsk.SAMPLES_PER_BIT * DATA_STEPS
START_STATE = 0b0010

# phase tracking: a step of TRACKING_STEP per bit against the sign of the best branch's quadrature error
TRACKING_STEP = 256
TRACKING_DELAY = 4

# phase of a pattern before its first step, relative to the state's quadrant
EARLY_SUM = sum(gmsk.PHASE_STEPS[0:4])
MIDDLE_SUM = sum(gmsk.PHASE_STEPS[4:8])
ROTATION_OFFSET = MIDDLE_SUM


def shift_round(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, limit):
    return max(-limit, min(limit, value))


def rotation_table():
    """cos and sin of every 2**-8 turn, scaled by ROTATION_SCALE."""
    table = []
    for index in range(256):
        angle = 2.0 * math.pi * index / 256
        table.append((round(ROTATION_SCALE * math.cos(angle)), round(ROTATION_SCALE * math.sin(angle))))
    return table


ROTATION_TABLE = rotation_table()


def pattern_phase(pattern, m):
    """Phase after step m of the bit for levels (previous, current, next), without the state's quadrant."""
    previous = 1 if pattern & 4 else -1
    current = 1 if pattern & 2 else -1
    phase = previous * (EARLY_SUM + MIDDLE_SUM) + current * EARLY_SUM
    phase += sum(gmsk.STEP_TABLE[pattern][: m + 1])
    return phase


def pattern_table():
    """(cos, sin) of the four patterns with previous level 1, by pattern 0..3 (current, next) and sample m."""
    table = []
    for pattern in range(4):
        row = []
        for m in range(gmsk.SAMPLES_PER_BIT):
            angle = 2.0 * math.pi * pattern_phase(4 + pattern, m) / TURN
            row.append((round(PATTERN_SCALE * math.cos(angle)), round(PATTERN_SCALE * math.sin(angle))))
        table.append(row)
    return table


PATTERN_TABLE = pattern_table()


def burst_samples(ring, channel, slot, offset):
    start = (SLOT_SAMPLES * slot + offset) % RING_SAMPLES
    index = (start + np.arange(SAMPLES + 1)) % RING_SAMPLES
    data = np.asarray(ring[channel], dtype=np.int64)[index]
    return data[:, 0], data[:, 1]


def interpolate(i, q, frac):
    """Samples delayed by frac quarter samples, times four."""
    u = (4 - frac) * i[:-1] + frac * i[1:]
    v = (4 - frac) * q[:-1] + frac * q[1:]
    return u.tolist(), v.tolist()


def derotate(u, v, angle):
    index = ((angle + 128) >> 8) & 255
    cosine, sine = ROTATION_TABLE[index]
    a = shift_round(u * cosine - v * sine, ROTATION_SHIFT)
    b = shift_round(u * sine + v * cosine, ROTATION_SHIFT)
    return a, b


def correlate(a, b):
    """The real and imaginary correlations of the eight patterns over one bit, saturated to 7 bits."""
    real = [0] * 8
    imaginary = [0] * 8
    for pattern in range(4):
        ac = bs = bc = as_ = 0
        for m in range(gmsk.SAMPLES_PER_BIT):
            cosine, sine = PATTERN_TABLE[pattern][m]
            ac += a[m] * cosine
            bs += b[m] * sine
            bc += b[m] * cosine
            as_ += a[m] * sine
        real[4 + pattern] = ac + bs
        imaginary[4 + pattern] = bc - as_
        real[3 - pattern] = ac - bs
        imaginary[3 - pattern] = bc + as_
    real = [saturate(shift_round(x, BRANCH_SHIFT), BRANCH_LIMIT) for x in real]
    imaginary = [saturate(shift_round(x, BRANCH_SHIFT), BRANCH_LIMIT) for x in imaginary]
    return real, imaginary


def branch_metric(real, imaginary, quadrant):
    return (real, imaginary, -real, -imaginary)[quadrant]


def ahead(a, b):
    """True when metric a is strictly ahead of b, modulo 2**METRIC_BITS."""
    return 0 < ((a - b) & METRIC_MASK) < METRIC_HALF


def best_state(metrics):
    """Tree of modulo compares, the later index winning only when strictly larger."""
    index = list(range(16))
    while len(index) > 1:
        index = [high if ahead(metrics[high], metrics[low]) else low for low, high in zip(index[0::2], index[1::2])]
    return index[0]


def transitions():
    """Per state (Q, previous, current): its up and down predecessors, their patterns and quadrants."""
    table = []
    for state in range(16):
        quadrant = state >> 2
        current = (state >> 1) & 1
        following = state & 1
        up = ((quadrant - 1) & 3) << 2 | 2 | current
        down = ((quadrant + 1) & 3) << 2 | current
        table.append((state, up, down, 4 | current << 1 | following, current << 1 | following, up >> 2, down >> 2,
                      following))
    return table


TRANSITIONS = transitions()


class Detector:
    """16-state detector with register-exchange survivors."""

    def __init__(self):
        self.metrics = [(-METRIC_FLOOR) & METRIC_MASK] * 16
        self.metrics[START_STATE] = 0
        self.survivors = [state & 1 for state in range(16)]
        self.best_metric = 0
        self.steps = 0
        self.levels = []

    def step(self, real, imaginary):
        """One ACS step; returns the sign of the quadrature error on the best state's last branch."""
        mask = (1 << SURVIVOR_DEPTH) - 1
        branches = [(x, y, -x, -y) for x, y in zip(real, imaginary)]
        metrics = [0] * 16
        survivors = [0] * 16
        chosen = [None] * 16
        for state, up, down, pattern_up, pattern_down, quadrant_up, quadrant_down, following in TRANSITIONS:
            metric_up = self.metrics[up] + branches[pattern_up][quadrant_up]
            metric_down = self.metrics[down] + branches[pattern_down][quadrant_down]
            if ((metric_up - metric_down) & METRIC_MASK) < METRIC_HALF:
                metrics[state] = metric_up & METRIC_MASK
                survivors[state] = ((self.survivors[up] << 1) | following) & mask
                chosen[state] = (pattern_up, quadrant_up)
            else:
                metrics[state] = metric_down & METRIC_MASK
                survivors[state] = ((self.survivors[down] << 1) | following) & mask
                chosen[state] = (pattern_down, quadrant_down)
        best = best_state(metrics)
        if self.steps >= SURVIVOR_DEPTH - 2:
            self.levels.append((survivors[best] >> (SURVIVOR_DEPTH - 1)) & 1)

        # the floor follows the previous step's best metric, which the best state of this step never falls below
        floor = (self.best_metric - METRIC_FLOOR) & METRIC_MASK
        self.best_metric = metrics[best]
        for state in range(16):
            if ((metrics[state] - floor) & METRIC_MASK) >= METRIC_HALF:
                metrics[state] = floor
        self.metrics = metrics
        self.survivors = survivors
        self.steps += 1

        # quadrature error of the best state's last branch: the imaginary part turned by the quadrant
        pattern, quadrant = chosen[best]
        error = branch_metric(imaginary[pattern], -real[pattern], quadrant)
        return (error > 0) - (error < 0)


def demodulate(ring, channel, slot, params, trace=None):
    """256 decided levels of the burst described by params (offset, frac, freq, phase)."""
    i, q = burst_samples(ring, channel, slot, params["offset"])
    u, v = interpolate(i, q, params["frac"])
    detector = Detector()
    angle = (ROTATION_OFFSET - params["phase"]) % TURN
    correction = 0
    errors = [0] * (DATA_STEPS + TRACKING_DELAY)
    for bit in range(DATA_STEPS):
        correction = (correction + TRACKING_STEP * errors[bit]) % TURN
        a = []
        b = []
        for m in range(gmsk.SAMPLES_PER_BIT):
            n = gmsk.SAMPLES_PER_BIT * bit + m
            x, y = derotate(u[n], v[n], (angle - correction) % TURN)
            a.append(x)
            b.append(y)
            angle = (angle - params["freq"]) % TURN
        real, imaginary = correlate(a, b)
        if trace is not None:
            trace.append((real, imaginary))
        errors[bit + TRACKING_DELAY] = detector.step(real, imaginary)
    for _ in range(FLUSH_STEPS):
        detector.step([0] * 8, [0] * 8)
    return detector.levels
