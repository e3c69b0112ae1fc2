"""GMSK waveform definition shared by the correlator reference, the demodulator and the regenerator."""

import math

SAMPLES_PER_BIT = 4
BT = 0.4
PHASE_BITS = 16
PHASE_ONE_TURN = 1 << PHASE_BITS
QUARTER_TURN = PHASE_ONE_TURN // 4
PULSE_BITS = 3
PULSE_SAMPLES = PULSE_BITS * SAMPLES_PER_BIT

TRAINING_BITS = [0, 1] * 12
START_FLAG_BITS = [0, 1, 1, 1, 1, 1, 1, 0]
REFERENCE_BITS = TRAINING_BITS + START_FLAG_BITS
REFERENCE_SCALE = 7


def _frequency_pulse(t):
    # rectangular bit of width 1 centred on 0.5, through a Gaussian of bandwidth BT
    sigma = math.sqrt(math.log(2.0)) / (2.0 * math.pi * BT)
    a = (t - 0.0) / (math.sqrt(2.0) * sigma)
    b = (t - 1.0) / (math.sqrt(2.0) * sigma)
    return 0.5 * (math.erf(a) - math.erf(b))


def _cumulative_phase(end):
    # integral of the frequency pulse over [-1, end], in bits, by Simpson's rule
    steps = 2048
    start = -1.0
    width = (end - start) / steps
    total = _frequency_pulse(start) + _frequency_pulse(end)
    for i in range(1, steps):
        weight = 4.0 if i % 2 else 2.0
        total += weight * _frequency_pulse(start + i * width)
    return total * width / 3.0


def _phase_steps():
    # per-sample phase steps of one symbol over its three bits, summing to exactly a quarter turn
    whole = _cumulative_phase(2.0)
    cumulative = []
    for k in range(PULSE_SAMPLES + 1):
        end = -1.0 + k / SAMPLES_PER_BIT
        fraction = _cumulative_phase(end) / whole if k > 0 else 0.0
        cumulative.append(round(fraction * QUARTER_TURN))
    cumulative[-1] = QUARTER_TURN
    return [cumulative[k + 1] - cumulative[k] for k in range(PULSE_SAMPLES)]


PHASE_STEPS = _phase_steps()


def step_table():
    """Phase step of sample m of a bit, for the pattern of levels (previous, current, next).

    Index: pattern = previous * 4 + current * 2 + next (levels 1 for +1, 0 for -1), then m.
    Values are signed, in units of one turn / 2**16.
    """
    table = []
    for pattern in range(8):
        previous = 1 if (pattern >> 2) & 1 else -1
        current = 1 if (pattern >> 1) & 1 else -1
        following = 1 if pattern & 1 else -1
        row = []
        for m in range(SAMPLES_PER_BIT):
            step = following * PHASE_STEPS[m]
            step += current * PHASE_STEPS[SAMPLES_PER_BIT + m]
            step += previous * PHASE_STEPS[2 * SAMPLES_PER_BIT + m]
            row.append(step)
        table.append(row)
    return table


STEP_TABLE = step_table()


def nrzi_levels(bits, start_level=1):
    """NRZI as in HDLC: a 0 changes the level, a 1 keeps it."""
    levels = []
    level = start_level
    for bit in bits:
        if bit == 0:
            level ^= 1
        levels.append(level)
    return levels


def phase_trajectory(levels, start_phase=0, before=1, after=1):
    """Integer phase of every sample, 4 per level, in units of one turn / 2**16 (mod 2**16).

    Sample 4n+m carries the phase after step m of bit n. The level before the first bit is
    'before' and the level after the last is 'after'.
    """
    phases = []
    phase = start_phase
    padded = [before] + list(levels) + [after]
    for n in range(len(levels)):
        pattern = padded[n] * 4 + padded[n + 1] * 2 + padded[n + 2]
        for m in range(SAMPLES_PER_BIT):
            phase = (phase + STEP_TABLE[pattern][m]) % PHASE_ONE_TURN
            phases.append(phase)
    return phases


def reference_waveform():
    """The correlator's 4-bit I/Q reference of the training and start flag: 128 (i, q) pairs.

    The level before the training is 1 and the phase starts at 0.
    """
    levels = nrzi_levels(REFERENCE_BITS, start_level=1)
    phases = phase_trajectory(levels, start_phase=0, before=1, after=levels[-1])
    reference = []
    for phase in phases:
        angle = 2.0 * math.pi * phase / PHASE_ONE_TURN
        reference.append((round(REFERENCE_SCALE * math.cos(angle)), round(REFERENCE_SCALE * math.sin(angle))))
    return reference


if __name__ == "__main__":
    print("phase steps", PHASE_STEPS, sum(PHASE_STEPS))
    for pattern, row in enumerate(STEP_TABLE):
        print(pattern, row, sum(row))
    print(reference_waveform()[:16])
