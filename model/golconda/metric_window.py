"""One window of given bursts through the whole-block model

Builds the first window after a core reset from bursts given on the command line, each with its channel,
start (ring index of the first training sample), carrier in bins, amplitude in LSB and payload bytes in the
order that the message carries them, and runs it with complex Gaussian noise at the given SNR. It repeats
the window over carrier phases and noise draws and prints, for each burst, in how many windows it was sent.
"""

import argparse
import math
import sys

import numpy as np

from golconda import cases, metric_range, top

SAMPLES = metric_range.SAMPLES
RUNS_MAX = 10000


class PayloadBurst(cases.Burst):
    # A burst that carries the given payload bytes instead of a position report
    def __init__(self, channel, start, bin_offset, amplitude, phase, payload):
        self.channel = channel
        self.start = start
        self.bin_offset = bin_offset
        self.amplitude = amplitude
        self.phase = phase
        self.payload = [(byte >> i) & 1 for byte in payload for i in range(8)]
        self.bits = cases.burst_bits(self.payload, [1] * cases.RAMP_DOWN_BITS)


def parse_burst(text):
    fields = text.split(",")
    if len(fields) != 5:
        raise ValueError("a burst is CHANNEL,START,BINS,LSB,PAYLOAD, not %s" % text)
    channel, start, bins, amplitude = int(fields[0]), float(fields[1]), float(fields[2]), float(fields[3])
    payload = bytes.fromhex(fields[4])
    if channel not in (0, 1):
        raise ValueError("channel %d is not 0 or 1" % channel)
    if not 0.0 <= start < SAMPLES:
        raise ValueError("start %g is outside the %d samples" % (start, SAMPLES))
    if not -metric_range.DOPPLER_BINS <= bins <= metric_range.DOPPLER_BINS:
        raise ValueError("carrier %g bins is outside +-%g" % (bins, metric_range.DOPPLER_BINS))
    if not 1.0 <= amplitude <= 127.0:
        raise ValueError("amplitude %g LSB is outside 1 to 127" % amplitude)
    if not 1 <= len(payload) <= 25:
        raise ValueError("payload of %d bytes is outside 1 to 25" % len(payload))
    return channel, start, bins, amplitude, payload


def key(burst):
    fcs = cases.crc16_register(burst.payload) ^ 0xFFFF
    length, words = cases.payload_words(burst.payload)
    return burst.channel, fcs, length, words


def run(specs, phase, seed, settings, snr):
    rng = np.random.default_rng(seed)
    bursts = [PayloadBurst(channel, start, bins, amplitude, phase, payload)
              for channel, start, bins, amplitude, payload in specs]
    channels = []
    for channel in range(2):
        mine = [burst for burst in bursts if burst.channel == channel]
        sigma = metric_range.noise_sigma(max([burst.amplitude for burst in mine], default=1.0), snr)
        signal = sigma * (rng.standard_normal(SAMPLES) + 1j * rng.standard_normal(SAMPLES))
        for burst in mine:
            signal = signal + burst.waveform(SAMPLES)
        channels.append(signal)
    i0, q0 = cases.quantize(channels[0])
    i1, q1 = cases.quantize(channels[1])
    messages, counters = top.run(settings, list(zip(i0.tolist(), q0.tolist(), i1.tolist(), q1.tolist())))
    if counters["WINDOWS_DONE"] != 1:
        raise RuntimeError("%d windows done, 1 expected" % counters["WINDOWS_DONE"])
    keys = [metric_range.message_key(words) for words in messages]
    return [int(key(burst) in keys) for burst in bursts], len(messages), counters["CANDIDATES"]


def main():
    parser = argparse.ArgumentParser(description="Bursts of one window sent by the whole model")
    parser.add_argument("--burst", action="append", required=True, help="CHANNEL,START,BINS,LSB,PAYLOAD in hex")
    parser.add_argument("--metric-shift", type=int, default=top.SETTING_DEFAULTS["METRIC_SHIFT"])
    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=metric_range.THRESHOLD)
    parser.add_argument("--snr", type=float, default=metric_range.SNR_DB)
    parser.add_argument("--runs", type=int, default=16, help="phases spread evenly over the turn, one noise draw each")
    args = parser.parse_args()
    try:
        specs = [parse_burst(text) for text in args.burst]
        if not 1 <= args.runs <= RUNS_MAX:
            raise ValueError("runs must be 1 to %d" % RUNS_MAX)
        if not 0 <= args.metric_shift <= 31 or not 0 <= args.threshold <= 0xFF:
            raise ValueError("METRIC_SHIFT or THRESHOLD out of range")
    except ValueError as error:
        print("FAIL %s" % error)
        return 2

    settings = {"THRESHOLD": args.threshold, "METRIC_SHIFT": args.metric_shift,
                "MAX_PASSES": metric_range.MAX_PASSES}
    print("THRESHOLD 0x%02x, METRIC_SHIFT %d, MAX_PASSES %d, SNR %.1f dB, %d runs" % (
        args.threshold, args.metric_shift, metric_range.MAX_PASSES, args.snr, args.runs))
    sent = [0] * len(specs)
    for number in range(args.runs):
        phase = 2.0 * math.pi * number / args.runs
        found, messages, candidates = run(specs, phase, number, settings, args.snr)
        sent = [total + one for total, one in zip(sent, found)]
        print("run %3d  phase %5.1f deg  sent %s  messages %d  candidates %d" % (
            number, math.degrees(phase), " ".join(str(one) for one in found), messages, candidates))
    for (channel, start, bins, amplitude, payload), total in zip(specs, sent):
        print("burst channel %d start %.2f carrier %+.2f bins %.0f LSB %d bytes: sent in %d of %d runs" % (
            channel, start, bins, amplitude, len(payload), total, args.runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
