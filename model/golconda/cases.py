"""Bench case generator"""

import math
import os
import sys

import numpy as np

from golconda import bank, gmsk, peak_picker, top
from golconda.slot_buffer import RING_SAMPLES, Ring, pack_word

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


def burst_bits(payload, ramp):
    frame = payload + frame_check_bits(payload)
    assert crc16_register(frame) == 0xF0B8
    flag = gmsk.START_FLAG_BITS
    return gmsk.TRAINING_BITS + flag + stuff(frame) + flag + ramp


# Channel

class Burst:
    def __init__(self, channel, start, bin_offset, amplitude, phase, report, ramp=None):
        self.channel = channel
        self.start = start
        self.bin_offset = bin_offset
        self.amplitude = amplitude
        self.phase = phase
        self.report = report
        self.bits = burst_bits(transmission_order(position_report(**report)), ramp or [1] * RAMP_DOWN_BITS)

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
    transmitters = []
    for channel in range(2):
        signal = noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
        for burst in bursts:
            if burst["channel"] == channel:
                phase = float(rng.uniform(0, 2 * math.pi))
                report = random_report(rng)
                if "copy" in burst:
                    report = transmitters[burst["copy"]].report
                transmitter = Burst(channel, burst["start"], burst["bin"], burst["amplitude"], phase, report,
                                    burst.get("ramp"))
                signal = signal + transmitter.waveform(length)
                transmitters.append(transmitter)
        channels.append(signal)
    return write_case(name, settings, channels, seed, note), transmitters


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


# Collision of design review case R2-2. Burst A has a per-sample SNR of 15 dB (amplitude 64 against
# complex noise of 2 x 8.047**2) and its carrier half a bin (256 units) from a bin centre, where the
# fit's frequency from the training is least exact. Burst B is 10 dB weaker and starts inside A's
# training, so it is found only in the residue that cancelling A leaves.
COLLISION_NOISE = 64.0 / math.sqrt(2.0 * 10.0 ** 1.5)
COLLISION = [
    dict(channel=0, start=300.0, bin=-6.5, amplitude=64.0),
    dict(channel=0, start=340.25, bin=4.0, amplitude=64.0 / math.sqrt(10.0)),
]


def snr_amplitude(snr, noise):
    return math.sqrt(2.0 * noise * noise * 10.0 ** (snr / 10.0))


# One burst on channel 0 and two near the decoding threshold on channel 1, where a small error in the
# decoder loses them. The first (4.47 dB) has metric ties between quadrants in the best-state search,
# which must keep the lowest state. The second (7.85 dB) is demodulated at a timing fraction of one
# quarter sample, so the interpolation matters.
TABLE = [
    dict(channel=0, start=1200.7, bin=-11.45, amplitude=50.0),
    dict(channel=1, start=246.0, bin=13.38, amplitude=snr_amplitude(4.47, 10.0)),
    dict(channel=1, start=1387.5, bin=-11.51, amplitude=snr_amplitude(7.85, 10.0)),
]


# One clean burst on channel 0 at 30 dB per-sample SNR, its first training sample at ring index 700,
# for the runs that abandon a window while its message is written and that repeat the burst after
# the memory self-test. A single pass keeps the window short.
CLEAN_NOISE = 50.0 / math.sqrt(2.0 * 10.0 ** 3.0)
CLEAN = [
    dict(channel=0, start=700.0, bin=5.0, amplitude=50.0),
]


# One message received twice on channel 0, the copy 6 dB weaker, 13 bins away and one sample later.
# The scan keeps only the best bin of each offset, so window (0, 1) sees the first burst alone and
# sends it. Once it is subtracted, window (1, 2) finds the copy in the slot that both windows cover.
# The copy starts within two samples of the sent burst and must be counted as a repeat, not sent.
REPEAT = [
    dict(channel=0, start=1300.0, bin=-9.0, amplitude=72.0),
    dict(channel=0, start=1301.0, bin=4.0, amplitude=36.0, copy=0),
]


# The same message twice on each channel, the copies 6 dB weaker and 13 bins away, and the bound of
# the sent list's distance on both sides of it. Window (0, 1) sends both first bursts, and window
# (1, 2) finds the copies. The copy on channel 0 starts two samples earlier, distance 4, and is a
# repeat. The copy on channel 1 starts three samples earlier, distance 5, and is sent again.
REPEAT_DISTANCE = [
    dict(channel=0, start=1300.0, bin=-9.0, amplitude=72.0),
    dict(channel=0, start=1298.0, bin=4.0, amplitude=36.0, copy=0),
    dict(channel=1, start=1300.0, bin=-9.0, amplitude=72.0),
    dict(channel=1, start=1297.0, bin=4.0, amplitude=36.0, copy=2),
]


# The same pairs two and three samples later, found by the second pass of the window that sent the
# first burst, while its entry is still in the state of the current window. Distance 0 on channel 0
# is a repeat. Distance 4095 on channel 1 is not, and the copy is sent.
REPEAT_WINDOW = [
    dict(channel=0, start=1300.0, bin=-9.0, amplitude=72.0),
    dict(channel=0, start=1302.0, bin=4.0, amplitude=36.0, copy=0),
    dict(channel=1, start=1300.0, bin=-9.0, amplitude=72.0),
    dict(channel=1, start=1303.0, bin=4.0, amplitude=36.0, copy=2),
]


# A strong burst at the last scored offset and two bursts whose peaks lie within the last offset's
# metric of the peak threshold, so that a window sum that leaves out the metric of offset 2047, or
# counts it twice, changes the candidates. Channel 0 holds noise of 2.0 alone, which gives metric 0 at
# every offset with METRIC_SHIFT 10, so its pass finds nothing. Channel 1's burst at 2047.0 saturates
# its metric there at 2,047. With THRESHOLD 0x58 (5.5) the exact sum S of channel 1's 2,048 metrics is
# 129,597, so the threshold T * S / 2^15 is 348.04, T * (S - 2,047) / 2^15 is 342.54 and
# T * (S + 2,047) / 2^15 is 353.54. The peak at offset 100 has metric 345, 2.46 above the lower edge
# and 3.04 below the threshold, so it is a candidate only with the last metric left out. The peak at
# offset 1050 has metric 351, 2.96 above the threshold and 2.54 below the upper edge, so it is a
# candidate only with the exact sum or a smaller one. The model decodes both, so the case gives
# 10 candidates and 2 messages with the exact sum, 11 and 3 with the last metric left out, and 9 and 1
# with it counted twice. window_sum_band checks these bands whenever the cases are written.
WINDOW_SUM_THRESHOLD = 0x58
WINDOW_SUM = [
    dict(channel=1, start=100.0, bin=4.0, amplitude=21.66),
    dict(channel=1, start=1050.0, bin=-3.0, amplitude=21.94),
    dict(channel=1, start=2047.0, bin=-9.0, amplitude=60.0),
]
WINDOW_SUM_BELOW = 100
WINDOW_SUM_ABOVE = 1050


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

    # Fill both channels' tables with noise peaks above 1.25 times the mean, with bursts among them
    cases.append(build("table", 104, 3 * SLOT_SAMPLES, TABLE, 10.0,
                       settings(THRESHOLD="0x14", MAX_PASSES="1"),
                       "noise peaks fill the candidate table, one burst on channel 0, two weak ones on channel 1"))

    # Place a burst in slot 1, which windows (0, 1) and (1, 2) both cover. Its level changes after the
    # end flag, so that a regenerator that rebuilds the tail from the decided level after the burst,
    # rather than from the last level of the burst, leaves a different ring.
    cases.append(build("two_windows", 105, 4 * SLOT_SAMPLES,
                       [dict(channel=1, start=1424.2, bin=13.6, amplitude=40.0, ramp=[0, 1])], 2.0, settings(MAX_PASSES="2"),
                       "one burst on channel 1 inside slot 1, covered by two windows"))

    cases.append(build("streaming", 108, 4 * SLOT_SAMPLES - 1, STREAMING, 0.7,
                       settings(METRIC_SHIFT="12", MAX_PASSES="3"),
                       "collisions on both channels, slot 3 streamed while window (0, 1) runs"))

    cases.append(build("collision", 111, 3 * SLOT_SAMPLES, COLLISION, COLLISION_NOISE,
                       settings(METRIC_SHIFT="10", MAX_PASSES="3"),
                       "15 dB burst half a bin off, a 10 dB weaker one starting in its training"))

    cases.append(build("clean", 112, 3 * SLOT_SAMPLES, CLEAN, CLEAN_NOISE, settings(MAX_PASSES="1"),
                       "one clean burst on channel 0 at ring index 700, one pass"))

    cases.append(build("repeat", 113, 4 * SLOT_SAMPLES, REPEAT, 0.7,
                       settings(METRIC_SHIFT="12", MAX_PASSES="1"),
                       "one message twice on channel 0, the copy found in window (1, 2) is a repeat"))

    cases.append(build("repeat_distance", 114, 4 * SLOT_SAMPLES, REPEAT_DISTANCE, 0.7,
                       settings(METRIC_SHIFT="12", MAX_PASSES="1"),
                       "copies two and three samples before the sent bursts, found in window (1, 2)"))

    cases.append(build("repeat_window", 115, 3 * SLOT_SAMPLES, REPEAT_WINDOW, 0.7,
                       settings(METRIC_SHIFT="12", MAX_PASSES="2"),
                       "copies two and three samples after the sent bursts, found in pass 2 of the same window"))

    cases.append(build("window_sum", 116, 3 * SLOT_SAMPLES, WINDOW_SUM, 2.0,
                       settings(THRESHOLD="0x%02X" % WINDOW_SUM_THRESHOLD, MAX_PASSES="1"),
                       "peaks on both sides of the threshold, within the metric of the last offset"))
    window_sum_band(cases[-1][0])

    return all([expect(path, transmitters if name_of(path) in TRUTH_CASES else []) for path, transmitters in cases])


# Peaks of the window_sum case against the threshold of the exact window sum

def window_sum_band(path):
    """Check that the case puts a peak on each side of its threshold within the metric of offset 2047."""
    case_settings, samples = top.read_case(path)
    ring = Ring()
    for sample in samples[:3 * SLOT_SAMPLES]:
        ring.take(*sample)
    threshold = case_settings["THRESHOLD"]
    shift = case_settings["METRIC_SHIFT"]

    # Channel 0's pass must find nothing, so that the sweep before channel 1's scan has metric 0
    entries, window_sum = bank.scan(ring.samples, 0, 0, shift)
    if window_sum != 0 or case_settings["MAX_PASSES"] != 1 or len(samples) != 3 * SLOT_SAMPLES:
        raise SystemExit("window_sum: channel 0 has metrics (sum %d), or the case runs more than one pass" % window_sum)

    entries, window_sum = bank.scan(ring.samples, 1, 0, shift)
    metrics = dict(peak_picker.peaks(entries))
    last = entries[-1][1]
    edges = [threshold * (window_sum + step) / (1 << peak_picker.THRESHOLD_SHIFT) for step in (-last, 0, last)]
    below = metrics.get(WINDOW_SUM_BELOW, 0)
    above = metrics.get(WINDOW_SUM_ABOVE, 0)
    print("window_sum: S %d, metric of offset 2047 %d, edges %.2f %.2f %.2f, peak %d at %d, peak %d at %d"
          % (window_sum, last, edges[0], edges[1], edges[2], below, WINDOW_SUM_BELOW, above, WINDOW_SUM_ABOVE))

    # The lower peak passes only with the last metric left out, the upper one only without it counted twice
    inside_below = (peak_picker.passes(below, window_sum - last, threshold)
                    and not peak_picker.passes(below, window_sum, threshold) and edges[0] < below < edges[1])
    inside_above = (peak_picker.passes(above, window_sum, threshold)
                    and not peak_picker.passes(above, window_sum + last, threshold) and edges[1] < above < edges[2])
    if not (inside_below and inside_above):
        raise SystemExit("window_sum: the peaks at offsets %d (%d) and %d (%d) are not strictly inside the bands "
                         "%.2f to %.2f and %.2f to %.2f" % (WINDOW_SUM_BELOW, below, WINDOW_SUM_ABOVE, above,
                                                           edges[0], edges[1], edges[1], edges[2]))
    print("window_sum: margins %.2f and %.2f below the threshold, %.2f and %.2f above it"
          % (below - edges[0], edges[1] - below, above - edges[1], edges[2] - above))


TRUTH_CASES = ("collision",)


def name_of(path):
    return os.path.basename(path)[:-len(".case")]


# Truth of a case, the bursts that it was built from, in the order they must be sent

def payload_words(bits):
    data = bytes(sum(bits[8 * k + i] << i for i in range(8)) for k in range(len(bits) // 8))
    padded = data + bytes(-len(data) % 4)
    return len(data), [int.from_bytes(padded[k:k + 4], "little") for k in range(0, len(padded), 4)]


def truth_line(transmitter):
    payload = transmission_order(position_report(**transmitter.report))
    fcs = crc16_register(payload) ^ 0xFFFF
    length, words = payload_words(payload)
    return "TRUTH %d %04x %d %s\n" % (transmitter.channel, fcs, length, " ".join("%08x" % word for word in words))


# Ring contents, as FNV-1a hashes over the 64-bit words of each block of 256 samples

RING_BLOCK_SAMPLES = 256
FNV_START = 0xCBF29CE484222325
FNV_PRIME = 0x100000001B3
MASK64 = (1 << 64) - 1


def ring_hash(samples, first):
    value = FNV_START
    for base in range(first, first + RING_BLOCK_SAMPLES, 4):
        value = ((value ^ pack_word(samples[base:base + 4])) * FNV_PRIME) & MASK64
    return value


def ring_lines(label, ring, taken):
    # List only blocks whose every sample has been written since reset, as the RTL's are then known
    lines = []
    for channel in range(2):
        for block in range(RING_SAMPLES // RING_BLOCK_SAMPLES):
            first = block * RING_BLOCK_SAMPLES
            if taken >= first + RING_BLOCK_SAMPLES:
                lines.append("RING %s %d %d %016x\n" % (label, channel, block, ring_hash(ring.samples[channel], first)))
    return lines


class RecordingBlock(top.Block):
    """The model block, keeping the ring after every window."""

    def __init__(self, settings):
        super().__init__(settings)
        self.taken = 0
        self.ring_record = []

    def take(self, i0, q0, i1, q1):
        self.taken += 1
        super().take(i0, q0, i1, q1)

    def run_window(self, slot):
        super().run_window(slot)
        label = "window%d" % self.counters["WINDOWS_DONE"]
        self.ring_record += ring_lines(label, self.ring, self.taken)


def expect(path, transmitters):
    # Write the model's messages, counts and rings beside the case, and the truth where the case has one
    target = path[:-len(".case")] + ".expected"
    case_settings, samples = top.read_case(path)
    block = RecordingBlock(case_settings)
    for sample in samples:
        block.take(*sample)
    with open(target, "w") as handle:
        handle.write("# generated by model/golconda/cases.py from golconda.top\n")
        for words in block.messages:
            handle.write("MSG " + " ".join("%08x" % word for word in words) + "\n")
        for name in top.COUNTER_NAMES:
            handle.write("COUNT %s %d\n" % (name, block.counters[name]))
        for transmitter in transmitters:
            handle.write(truth_line(transmitter))
        handle.writelines(block.ring_record)
        handle.writelines(ring_lines("end", block.ring, block.taken))
    print("expected %s: %d messages, %d windows" % (target, len(block.messages), block.counters["WINDOWS_DONE"]))
    return True


if __name__ == "__main__":
    sys.exit(0 if generate() else 1)
