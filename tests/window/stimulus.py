#!/usr/bin/env python3
"""Worst-case window stimulus"""

import argparse
import math
import os
import sys
import time

import numpy as np

from golconda import bank, cases, fit, framer, peak_picker, top
from golconda.slot_buffer import SLOT_SAMPLES

WINDOW_SAMPLES = 3 * SLOT_SAMPLES
CASE_SAMPLES = 4 * SLOT_SAMPLES
PAYLOAD_BITS = 200
FULL_LENGTH = 256

# Registers written before the first sample
SETTINGS = {"THRESHOLD": 0, "METRIC_SHIFT": 11, "MAX_PASSES": 5, "ENABLE": 1}

# Noise block at the start of the window, whose peaks fill the candidate table in every pass
NOISE_BLOCK = (0, 420)
NOISE_BLOCK_SIGMA = 12.0
NOISE_SIGMA = 0.0

# Stacked bursts. Each layer lies about 8 dB under the one above it and starts within two samples
# of it, 4 to 16 bins away, so its peak is hidden under the stronger burst until that one has been
# cancelled. Each pass therefore finds one new layer, which keeps the channel going to MAX_PASSES.
# The lowest layer is too weak to decode and only loads the last pass.
LAYER_AMPLITUDES = (72.0, 28.0, 11.0, 4.5, 1.8)
LAYER_STEPS = (0.0, 1.0, 2.0, 0.5, 1.5)
LAYER_BINS = (0.0, 9.0, -7.0, 4.0, -12.0)
STACKS = [
    (0, 520.0, -9.0),
    (0, 1560.0, 6.0),
    (1, 560.0, 3.0),
    (1, 1600.0, -11.0),
]


# Bursts of exactly 256 levels

def full_payload(rng):
    # Draw payloads until stuffing adds no bit, so the end flag closes on level 255
    while True:
        bits = [int(bit) for bit in (rng.random(PAYLOAD_BITS) < 0.35)]
        frame = bits + cases.frame_check_bits(bits)
        if len(cases.stuff(frame)) == len(frame):
            return bits


class FullBurst(cases.Burst):
    def __init__(self, channel, start, bin_offset, amplitude, phase, payload):
        self.channel = channel
        self.start = start
        self.bin_offset = bin_offset
        self.amplitude = amplitude
        self.phase = phase
        self.bits = cases.burst_bits(payload, [1] * cases.RAMP_DOWN_BITS)
        assert len(self.bits) == FULL_LENGTH + cases.RAMP_DOWN_BITS


def bursts():
    table = []
    for channel, start, bin_offset in STACKS:
        for layer, amplitude in enumerate(LAYER_AMPLITUDES):
            table.append((channel, start + LAYER_STEPS[layer], bin_offset + LAYER_BINS[layer], amplitude))
    return table


def build_samples(seed):
    rng = np.random.default_rng(seed)
    channels = []
    for channel in range(2):
        sigma = np.full(WINDOW_SAMPLES, NOISE_SIGMA)
        sigma[NOISE_BLOCK[0]:NOISE_BLOCK[1]] = NOISE_BLOCK_SIGMA
        signal = sigma * (rng.standard_normal(WINDOW_SAMPLES) + 1j * rng.standard_normal(WINDOW_SAMPLES))
        for burst_channel, start, bin_offset, amplitude in bursts():
            if burst_channel != channel:
                continue
            burst = FullBurst(channel, start, bin_offset, amplitude, float(rng.uniform(0, 2 * math.pi)),
                              full_payload(rng))
            signal = signal + burst.waveform(WINDOW_SAMPLES)
        channels.append(signal)
    clipped = cases.clipped(channels)
    i0, q0 = cases.quantize(channels[0])
    i1, q1 = cases.quantize(channels[1])
    samples = [(int(i0[n]), int(q0[n]), int(i1[n]), int(q1[n])) for n in range(WINDOW_SAMPLES)]

    # Leave slot 3 empty, as the model's ring is while the window runs
    samples += [(0, 0, 0, 0)] * (CASE_SAMPLES - WINDOW_SAMPLES)
    return samples, clipped


# Model run with per-pass figures

class Recorder:
    def __init__(self):
        self.passes = []
        self.current = None

    def wrap(self):
        self.saved = (peak_picker.pick, bank.rescore, fit.fit, framer.frame)
        recorder = self

        def pick(entries, window_sum, threshold):
            table = recorder.saved[0](entries, window_sum, threshold)
            found = peak_picker.peaks(entries)
            passing = [peak for peak in found if peak_picker.passes(peak[1], window_sum, threshold)]
            recorder.current = dict(channel=recorder.channel, pass_number=recorder.pass_number, candidates=peak_picker.candidate_count(table), peaks=len(passing),
                                    rescores=0, decodes=0, ok=0, new=0, repeats=0, lengths=[], moves=[])
            recorder.passes.append(recorder.current)
            return table

        def rescore(*arguments):
            recorder.current["rescores"] += 1
            recorder.current["moves_now"] = recorder.current.get("moves_now", 0) + 1
            return recorder.saved[1](*arguments)

        def fit_one(candidate, rescore_function):
            recorder.current["moves_now"] = 0
            result = recorder.saved[2](candidate, rescore_function)
            recorder.current["moves"].append(recorder.current["moves_now"] - 1)
            recorder.current["decodes"] += 1
            return result

        def frame(levels, channel, pass_number, *rest):
            result = recorder.saved[3](levels, channel, pass_number, *rest)
            if result["ok"]:
                recorder.current["ok"] += 1
                recorder.current["new" if result["new"] else "repeats"] += 1
                recorder.current["lengths"].append(result["length"])
            return result

        peak_picker.pick = pick
        bank.rescore = rescore
        fit.fit = fit_one
        framer.frame = frame

    def unwrap(self):
        peak_picker.pick, bank.rescore, fit.fit, framer.frame = self.saved


class RecordingBlock(top.Block):
    def __init__(self, settings, recorder):
        super().__init__(settings)
        self.recorder = recorder

    def run_pass(self, slot, channel, pass_number, threshold, metric_shift):
        self.recorder.channel = channel
        self.recorder.pass_number = pass_number
        return super().run_pass(slot, channel, pass_number, threshold, metric_shift)


def run_model(samples):
    recorder = Recorder()
    block = RecordingBlock(dict(SETTINGS), recorder)
    recorder.wrap()
    try:
        for sample in samples[:WINDOW_SAMPLES]:
            block.take(*sample)
    finally:
        recorder.unwrap()

    # Take slot 3 with windows disabled, as the testbench does
    block.settings["ENABLE"] = 0
    for sample in samples[WINDOW_SAMPLES:]:
        block.take(*sample)
    return block, recorder.passes


def main():
    parser = argparse.ArgumentParser(description="Write the worst-case window's samples and the model's results")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=41)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Build samples
    print("stimulus: building %d samples, seed %d" % (CASE_SAMPLES, arguments.seed), flush=True)
    samples, clipped = build_samples(arguments.seed)
    print("stimulus: %d bursts of %d levels, %d samples clipped" % (len(bursts()), FULL_LENGTH, clipped), flush=True)

    # Run the model
    started = time.time()
    print("stimulus: running the model on the window", flush=True)
    block, passes = run_model(samples)
    print("stimulus: model done in %.0f s" % (time.time() - started), flush=True)

    # Write samples, settings and expected results
    with open(os.path.join(arguments.out, "window.samples"), "w") as handle:
        for key, value in SETTINGS.items():
            handle.write("# %s %d\n" % (key, value))
        for sample in samples:
            handle.write("%d %d %d %d\n" % sample)
    with open(os.path.join(arguments.out, "window.expected"), "w") as handle:
        for words in block.messages:
            handle.write("MSG " + " ".join("%08x" % word for word in words) + "\n")
        for name in top.COUNTER_NAMES:
            handle.write("COUNT %s %d\n" % (name, block.counters[name]))
        for record in passes:
            handle.write("PASS %d %d candidates %d peaks %d decodes %d rescores %d moves4 %d ok %d new %d repeats %d "
                         "levels %s\n" % (record["channel"], record["pass_number"], record["candidates"], record["peaks"],
                                          record["decodes"], record["rescores"],
                                          sum(1 for move in record["moves"] if move == 4), record["ok"],
                                          record["new"], record["repeats"],
                                          ",".join(str(length) for length in record["lengths"]) or "-"))

    # Report per pass
    for record in passes:
        print("stimulus: channel %d pass %d: %d candidates of %d peaks, %d rescores (%d fits moved 4 times), "
              "%d passed the CRC (%d new, %d repeats), levels %s"
              % (record["channel"], record["pass_number"], record["candidates"], record["peaks"], record["rescores"],
                 sum(1 for move in record["moves"] if move == 4), record["ok"], record["new"], record["repeats"],
                 ",".join(str(length) for length in record["lengths"]) or "none"), flush=True)
    print("stimulus: %d messages, %d passes" % (len(block.messages), len(passes)), flush=True)

    # Fail when the model no longer runs every pass, because the window would then be a light one
    if len(passes) != 2 * SETTINGS["MAX_PASSES"]:
        print("stimulus: the model runs %d passes, not %d" % (len(passes), 2 * SETTINGS["MAX_PASSES"]), flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
