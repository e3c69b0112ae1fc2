"""Bench case generator"""

import math
import os
import subprocess
import sys

import numpy as np

from golconda import gmsk

SLOT_SAMPLES = 1024
BIN_STEP = 512
RAMP_DOWN_BITS = 2
CASE_FOLDER = os.path.join("tests", "cases")


# AIS position report

def field_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def position_report(mmsi, longitude, latitude, speed, course, heading, second):
    fields = [
        (1, 6),                                   # message type
        (0, 2),                                   # repeat indicator
        (mmsi, 30),
        (0, 4),                                   # under way using engine
        (128, 8),                                 # rate of turn not available
        (speed, 10),
        (1, 1),                                   # position accuracy
        (round(longitude * 600000) & ((1 << 28) - 1), 28),
        (round(latitude * 600000) & ((1 << 27) - 1), 27),
        (course, 12),
        (heading, 9),
        (second, 6),
        (0, 2),
        (0, 3),
        (0, 1),
        (0x1c2b7, 19),                            # SOTDMA state
    ]
    bits = []
    for value, width in fields:
        bits += field_bits(value, width)
    assert len(bits) == 168
    return bits


def transmission_order(bits):
    # Send each byte least significant bit first, as AIS does
    ordered = []
    for start in range(0, len(bits), 8):
        ordered += list(reversed(bits[start:start + 8]))
    return ordered


# HDLC frame check

def crc16_register(bits, register=0xFFFF):
    for bit in bits:
        feedback = (register ^ bit) & 1
        register >>= 1
        if feedback:
            register ^= 0x8408
    return register


def frame_check_bits(bits):
    fcs = crc16_register(bits) ^ 0xFFFF
    return [(fcs >> i) & 1 for i in range(16)]


def stuff(bits):
    stuffed = []
    ones = 0
    for bit in bits:
        stuffed.append(bit)
        ones = ones + 1 if bit else 0
        if ones == 5:
            stuffed.append(0)
            ones = 0
    return stuffed


def burst_bits(payload):
    frame = payload + frame_check_bits(payload)
    assert crc16_register(frame) == 0xF0B8
    flag = gmsk.START_FLAG_BITS
    return gmsk.TRAINING_BITS + flag + stuff(frame) + flag + [1] * RAMP_DOWN_BITS


# Channel

class Burst:
    def __init__(self, channel, start, bin_offset, amplitude, phase, report):
        self.channel = channel
        self.start = start
        self.bin_offset = bin_offset
        self.amplitude = amplitude
        self.phase = phase
        self.report = report
        self.bits = burst_bits(transmission_order(position_report(**report)))

    def waveform(self, length):
        levels = gmsk.nrzi_levels(self.bits, start_level=1)
        steps = gmsk.phase_trajectory(levels, start_phase=0, before=1, after=levels[-1])

        # Unwrap the integer phase, with the start phase one sample before the first training sample
        unwrapped = [0.0]
        previous = 0
        for value in steps:
            delta = (value - previous + 32768) % 65536 - 32768
            unwrapped.append(unwrapped[-1] + delta)
            previous = value
        unwrapped = np.array(unwrapped)

        # Sample the burst at a fractional start by linear interpolation of its phase
        time = np.arange(length) - self.start
        position = np.clip(time + 1.0, 0.0, len(steps))
        modulation = np.interp(position, np.arange(len(unwrapped)), unwrapped)

        # Taper the power to zero over the ramp-down bits
        ramp_samples = RAMP_DOWN_BITS * gmsk.SAMPLES_PER_BIT
        ramp_start = len(steps) - ramp_samples
        envelope = np.clip((len(steps) - time) / ramp_samples, 0.0, 1.0)
        envelope[time < ramp_start] = 1.0
        envelope[(time < 0.0) | (time > len(steps) - 1)] = 0.0

        carrier = self.bin_offset * BIN_STEP * np.arange(length)
        angle = 2.0 * math.pi * (modulation + carrier) / 65536.0 + self.phase
        return self.amplitude * envelope * np.exp(1j * angle)


def quantize(signal):
    return np.clip(np.round(signal.real), -128, 127).astype(int), np.clip(np.round(signal.imag), -128, 127).astype(int)


def write_case(name, settings, channels, seed, note):
    path = os.path.join(CASE_FOLDER, name + ".case")
    i0, q0 = quantize(channels[0])
    i1, q1 = quantize(channels[1])
    with open(path, "w") as handle:
        handle.write("# CASE %s\n" % name)
        handle.write("# GENERATED model/golconda/cases.py, seed %d\n" % seed)
        handle.write("# NOTE %s\n" % note)
        for key, value in settings.items():
            handle.write("# %s %s\n" % (key, value))
        handle.write("# SAMPLES %d\n" % len(i0))
        for n in range(len(i0)):
            handle.write("%d %d %d %d\n" % (i0[n], q0[n], i1[n], q1[n]))
    print("case %s: %d samples, %d clipped" % (name, len(i0), clipped(channels)))
    return path


def clipped(channels):
    count = 0
    for signal in channels:
        count += int(np.sum((np.abs(signal.real) > 127.5) | (np.abs(signal.imag) > 127.5)))
    return count


def random_report(rng):
    return dict(
        mmsi=int(rng.integers(200000000, 775999999)),
        longitude=float(rng.uniform(-179.0, 179.0)),
        latitude=float(rng.uniform(-80.0, 80.0)),
        speed=int(rng.integers(0, 300)),
        course=int(rng.integers(0, 3600)),
        heading=int(rng.integers(0, 360)),
        second=int(rng.integers(0, 60)),
    )


def build(name, seed, length, bursts, noise, settings, note):
    rng = np.random.default_rng(seed)
    channels = []
    for channel in range(2):
        signal = noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
        for burst in bursts:
            if burst["channel"] == channel:
                phase = float(rng.uniform(0, 2 * math.pi))
                transmitter = Burst(channel, burst["start"], burst["bin"], burst["amplitude"], phase, random_report(rng))
                signal = signal + transmitter.waveform(length)
        channels.append(signal)
    return write_case(name, settings, channels, seed, note)


DEFAULTS = {"THRESHOLD": "0x50", "METRIC_SHIFT": "10", "MAX_PASSES": "5"}


def settings(**changes):
    table = dict(DEFAULTS)
    for key, value in changes.items():
        table[key] = value
    return table


# Eight colliding bursts on channel 0, in two groups of three and one of two. In each group a
# strong burst on a whole sample and bin is joined 40 samples later by one 6 dB weaker and 13
# bins away, and about 190 samples later by one 12 dB weaker at a fractional time. The weak
# burst starts after the training of the other two, so it does not bias their fit. The model
# decodes the strong bursts in pass 1, the second ones in pass 2 and the weak ones in pass 3.
# Metrics are scaled with a shift of 12 so that the strong peaks stay below saturation, and the
# threshold is 3.0 because the correlation shoulders of the strong bursts raise the mean.
WORKLOAD = [
    dict(channel=0, start=0.0, bin=-9.0, amplitude=72.0),
    dict(channel=0, start=40.0, bin=4.0, amplitude=36.0),
    dict(channel=0, start=190.5, bin=14.0, amplitude=18.0),
    dict(channel=0, start=1080.0, bin=-8.0, amplitude=72.0),
    dict(channel=0, start=1120.0, bin=5.0, amplitude=36.0),
    dict(channel=0, start=1270.25, bin=15.0, amplitude=18.0),
    dict(channel=0, start=2007.0, bin=-10.0, amplitude=72.0),
    dict(channel=0, start=2047.0, bin=3.0, amplitude=36.0),
]


# Two collisions and a lone burst on each channel, for the run that streams samples into slot 3 while
# window (0, 1) is processed. The case stops one sample short of slot 0, so no second window becomes
# ready, and the model runs the window before any sample of slot 3 is taken.
STREAMING = [
    dict(channel=0, start=60.0, bin=-9.0, amplitude=72.0),
    dict(channel=0, start=100.0, bin=4.0, amplitude=36.0),
    dict(channel=0, start=1150.0, bin=11.0, amplitude=60.0),
    dict(channel=1, start=300.0, bin=7.0, amplitude=72.0),
    dict(channel=1, start=340.0, bin=-6.0, amplitude=36.0),
    dict(channel=1, start=1500.5, bin=-12.0, amplitude=50.0),
]


def generate():
    os.makedirs(CASE_FOLDER, exist_ok=True)
    cases = []

    cases.append(build("workload", 7, 3 * SLOT_SAMPLES, WORKLOAD, 0.7, settings(METRIC_SHIFT="12", THRESHOLD="0x30"),
                       "eight colliding bursts on channel 0"))

    # Scale noise metrics with a shift of 6 so that few are 0 and the window mean is not truncated
    cases.append(build("noise", 102, 3 * SLOT_SAMPLES, [], 10.0, settings(METRIC_SHIFT="6"),
                       "noise only, no candidate"))

    # Clip a third of the samples, and saturate the metric at and around the peak only
    cases.append(build("saturate", 7, 3 * SLOT_SAMPLES,
                       [dict(channel=0, start=700.4, bin=5.35, amplitude=190.0)], 4.0, settings(METRIC_SHIFT="12"),
                       "one burst clipped at 8 bits with saturated metrics"))

    # Fill both channels' tables with noise peaks above 1.25 times the mean, with one burst among them
    cases.append(build("table", 104, 3 * SLOT_SAMPLES,
                       [dict(channel=0, start=1200.7, bin=-11.45, amplitude=50.0)], 10.0,
                       settings(THRESHOLD="0x14", MAX_PASSES="1"),
                       "noise peaks fill the candidate table, one burst"))

    # Place a burst in slot 1, which windows (0, 1) and (1, 2) both cover
    cases.append(build("two_windows", 105, 4 * SLOT_SAMPLES,
                       [dict(channel=1, start=1424.2, bin=13.6, amplitude=40.0)], 2.0, settings(MAX_PASSES="2"),
                       "one burst on channel 1 inside slot 1, covered by two windows"))

    cases.append(build("streaming", 108, 4 * SLOT_SAMPLES - 1, STREAMING, 0.7,
                       settings(METRIC_SHIFT="12", MAX_PASSES="3"),
                       "collisions on both channels, slot 3 streamed while window (0, 1) runs"))

    return all([expect(path) for path in cases])


def expect(path):
    # Write the expected messages and counts from the model chain beside the case
    target = path[:-len(".case")] + ".expected"
    environment = dict(os.environ)
    environment["PYTHONPATH"] = "model"
    result = subprocess.run([sys.executable, "-m", "golconda.top", path], capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        print("model failed on %s: %s" % (path, result.stderr.strip().splitlines()[-1:] or ["no output"]))
        return False
    with open(target, "w") as handle:
        handle.write("# generated by model/golconda/cases.py from the output of golconda.top\n")
        handle.write(result.stdout)
    messages = sum(1 for line in result.stdout.splitlines() if line.startswith("MSG"))
    print("expected %s: %d messages" % (target, messages))
    return True


if __name__ == "__main__":
    sys.exit(0 if generate() else 1)
