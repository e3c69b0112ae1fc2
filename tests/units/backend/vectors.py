#!/usr/bin/env python3
"""Write framer and regenerator vectors from the model."""

import argparse
import math
import os
import random

import numpy as np

from golconda import framer, gmsk, regen


def frame_bits(data):
    body = framer.stuff(data + framer.crc_fcs(data))
    return gmsk.TRAINING_BITS + gmsk.START_FLAG_BITS + body + gmsk.START_FLAG_BITS


def pad_levels(levels, rng):
    tail = [rng.randint(0, 1) for _ in range(framer.BURST_LEVELS - len(levels))]
    return (list(levels) + tail)[:framer.BURST_LEVELS]


def levels_hex(levels):
    value = 0
    for index, level in enumerate(levels):
        value |= (level & 1) << index
    return f"{value:064x}"


def random_data(rng, payload_bytes, ones_bias=0.5):
    return [1 if rng.random() < ones_bias else 0 for _ in range(8 * payload_bytes)]


def framer_cases(rng):
    """Return a list of (window_start, channel, pass, ring_start, metric, freq, levels, stall)."""
    cases = []

    def add(levels, channel=0, ring_start=0, window_start=0, stall=0):
        cases.append(dict(window_start=window_start, channel=channel, pass_number=rng.randint(1, 5),
                          ring_start=ring_start % 4096, metric=rng.randint(0, 2047),
                          freq=rng.randint(-3000, 3000) & 0xFFFF, levels=levels, stall=stall))

    # send, repeat within two samples, beyond two samples, across the ring's end
    base = random_data(rng, 21)
    base_levels = pad_levels(gmsk.nrzi_levels(frame_bits(base)), rng)
    add(base_levels, 0, 1000)
    add(base_levels, 0, 1002)
    add(base_levels, 0, 998)
    add(base_levels, 0, 1003)
    add(base_levels, 1, 1000)
    add(base_levels, 0, 4095)
    add(base_levels, 0, 1)
    add(base_levels, 0, 1005)

    # send another ship's burst one sample from a listed one
    other_levels = pad_levels(gmsk.nrzi_levels(frame_bits(random_data(rng, 21))), rng)
    add(other_levels, 0, 1001)
    cases[-1]["expect_new"] = True

    # wrong CRC, missing start flag, no end flag, seven ones, odd length
    bits = frame_bits(random_data(rng, 10))
    for position in range(40, 100):
        bits[position] ^= 1
        if framer.decode(pad_levels(gmsk.nrzi_levels(bits), random.Random(0)))[3] > 0:
            break
        bits[position] ^= 1
    add(pad_levels(gmsk.nrzi_levels(bits), rng), 0, 50)
    bits = frame_bits(random_data(rng, 10))
    bits[27] ^= 1
    add(pad_levels(gmsk.nrzi_levels(bits), rng), 0, 60)
    bits = gmsk.TRAINING_BITS + gmsk.START_FLAG_BITS + framer.stuff(random_data(rng, 28))
    add(pad_levels(gmsk.nrzi_levels(bits), rng)[:256], 0, 70)
    bits = gmsk.TRAINING_BITS + gmsk.START_FLAG_BITS + random_data(rng, 3) + [1] * 7 + random_data(rng, 20)
    add(pad_levels(gmsk.nrzi_levels(bits), rng)[:256], 0, 80)
    data = random_data(rng, 5)[:37]
    add(pad_levels(gmsk.nrzi_levels(frame_bits(data)), rng), 0, 90)

    # empty payload, the longest payload, heavy stuffing
    add(pad_levels(gmsk.nrzi_levels(frame_bits([])), rng), 1, 200)
    add(pad_levels(gmsk.nrzi_levels(frame_bits(random_data(rng, 25, 0.2))), rng), 1, 300)
    add(pad_levels(gmsk.nrzi_levels(frame_bits(random_data(rng, 16, 0.9))), rng), 1, 400)

    # age the list, one window keeping the entry and two dropping it
    add(base_levels, 0, 1001, window_start=1)
    add(base_levels, 0, 1001, window_start=2)

    # fill the message queue while the stream stalls
    for k in range(8):
        data = random_data(rng, rng.randint(14, 23))
        add(pad_levels(gmsk.nrzi_levels(frame_bits(data)), rng), k & 1, 500 + 40 * k, stall=1)

    # fill the list past 32 entries, then repeat the oldest
    first_levels = None
    for k in range(34):
        data = random_data(rng, rng.randint(1, 12))
        levels = pad_levels(gmsk.nrzi_levels(frame_bits(data)), rng)
        if k == 0:
            first_levels = levels
        add(levels, 1, 2000 + 16 * k, window_start=1 if k == 0 else 0)
    add(first_levels, 1, 2000)
    return cases


def random_framer_cases(rng, count):
    """Random frames, some corrupted, some sent again nearby."""
    cases = []
    previous = None
    for _ in range(count):
        if previous is not None and rng.random() < 0.3:
            levels, channel, ring_start = previous
            ring_start += rng.randint(-4, 4)
        else:
            bits = frame_bits(random_data(rng, rng.randint(0, 23), rng.choice([0.2, 0.5, 0.8])))
            for _ in range(rng.choice([0, 0, 0, 1, 2])):
                bits[rng.randrange(len(bits))] ^= 1
            levels = pad_levels(gmsk.nrzi_levels(bits), rng)[:256]
            channel = rng.randint(0, 1)
            ring_start = rng.randrange(4096)
        previous = (levels, channel, ring_start)
        cases.append(dict(window_start=rng.choice([0, 0, 0, 0, 1, 2]), channel=channel,
                          pass_number=rng.randint(1, 5), ring_start=ring_start % 4096,
                          metric=rng.randint(0, 2047), freq=rng.randint(-3000, 3000) & 0xFFFF,
                          levels=levels, stall=int(rng.random() < 0.1)))
    return cases


def write_framer(path, cases, breakage):
    sent = framer.SentList()
    summary = dict(ok=0, new=0, repeat=0, failed=0, words=0)
    with open(path, "w") as out:
        out.write(f"{len(cases)}\n")
        for number, case in enumerate(cases):
            for _ in range(case["window_start"]):
                sent.window_start()
            result = framer.frame(case["levels"], case["channel"], case["pass_number"], case["ring_start"],
                                  case["metric"], case["freq"], sent)
            words = list(result["words"])
            if "expect_new" in case and result["new"] != case["expect_new"]:
                raise SystemExit(f"framer case {number}: new is {result['new']}, expected {case['expect_new']}")
            if breakage and number == 0:
                words[2] ^= 1
            summary["ok"] += result["ok"]
            summary["new"] += result["new"]
            summary["repeat"] += result["ok"] and not result["new"]
            summary["failed"] += not result["ok"]
            summary["words"] += len(words)
            out.write(f"{case['window_start']:x} {case['channel']:x} {case['pass_number']:x} "
                      f"{case['ring_start']:x} {case['metric']:x} {case['freq']:x} {case['stall']:x} "
                      f"{levels_hex(case['levels'])}\n")
            out.write(f"{int(result['ok']):x} {int(result['new']):x} {result['length']:x} {len(words):x}")
            for word in words:
                out.write(f" {word:08x}")
            out.write("\n")
    return summary


def synthesize(ring, channel, start, levels, frac, freq, phase, amplitude, angle):
    """Add a burst, delayed by frac quarter samples, at float precision."""
    length = len(levels)
    steps = []
    for j in range(4 * length):
        n = j >> 2
        pattern = 0
        for k in range(4):
            index = n - 2 + k
            level = 1 if index < 0 else (levels[-1] if index >= length else levels[index])
            pattern = (pattern << 1) | level
        steps.append(regen.DELAYED_STEPS[frac * 64 + (j & 3) * 16 + pattern])
    phases = phase + np.cumsum(steps) + freq * np.arange(4 * length)
    radians = 2.0 * math.pi * phases / 65536.0 + angle
    for j in range(4 * length):
        index = (start + j) % 4096
        i, q = ring[channel][index]
        ring[channel][index] = (i + amplitude * math.cos(radians[j]), q + amplitude * math.sin(radians[j]))


def quantize(ring):
    for channel in range(2):
        for index in range(4096):
            i, q = ring[channel][index]
            ring[channel][index] = (int(np.clip(round(i), -128, 127)), int(np.clip(round(q), -128, 127)))


def ring_word(ring, channel, word):
    value = 0
    for lane in range(4):
        i, q = ring[channel][4 * word + lane]
        value |= ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * lane)
    return value


def power(ring, channel, start, count):
    return sum(ring[channel][(start + j) % 4096][0] ** 2 + ring[channel][(start + j) % 4096][1] ** 2
               for j in range(count))


def regen_bursts(rng, extra=0):
    """Bursts as (channel, slot, offset, frac, freq, phase, amplitude, angle, payload bytes,
    frequency error, timing error in quarter samples)."""
    bursts = [
        (0, 0, 100, 0, 0, 0, 60.0, 0.0, 21, 0, 0),
        (1, 1, 517, 2, 700, 12000, 45.0, 2.1, 21, 0, 0),
        (0, 1, 2, 1, -900, 300, 35.0, -1.0, 10, 0, 0),
        (0, 1, None, 3, 250, 5000, 25.0, 0.5, 12, 0, 0),
        (1, 3, 1000, 1, -300, 40000, 70.0, 1.3, 23, 0, 0),
        (1, 2, 1701, 0, 1200, 0, 120.0, -2.5, 8, 4, 0),
        (0, 2, 331, 2, -50, 20000, 20.0, 0.9, 3, -3, 0),
        (1, 0, 60, 2, 100, 777, 250.0, 0.3, 6, 0, 0),
        (0, 2, 702, 3, -4000, 9000, 50.0, -0.4, 21, 23, 1),
        (1, 2, 402, 0, 6100, 31000, 30.0, 1.9, 15, -37, -2),
        (0, 3, 628, 1, -7800, 100, 80.0, 2.7, 4, 40, 2),
        (1, 3, 128, 3, 2500, 60000, 40.0, -2.2, 8, -20, -1),
    ]
    for _ in range(extra):
        bursts.append((rng.randint(0, 1), rng.randint(0, 3), rng.randrange(4, 2044), rng.randint(0, 3),
                       rng.randint(-8000, 8000), rng.randrange(65536), rng.uniform(5.0, 150.0),
                       rng.uniform(-3.2, 3.2), rng.randint(0, 23), rng.randint(-40, 40), rng.randint(-2, 2)))
    return bursts


def write_regen(path, rng, breakage, extra=0):
    ring = [[(rng.gauss(0.0, 2.0), rng.gauss(0.0, 2.0)) for _ in range(4096)] for _ in range(2)]
    plans = []
    previous_end = 0
    for channel, slot, offset, frac, freq, phase, amplitude, angle, payload, error, shift in regen_bursts(rng, extra):
        bits = frame_bits(random_data(rng, payload))
        levels = gmsk.nrzi_levels(bits)
        if offset is None:
            # start in the word where the previous burst ends
            offset = previous_end + 1 - 1024 * slot
            assert previous_end & 3 != 3
        start = regen.burst_start(slot, offset)
        previous_end = start + 4 * len(levels) - 1
        synthesize(ring, channel, start, levels, frac, freq, phase, amplitude, angle)
        position = 4 * offset + frac + shift
        plans.append((channel, slot, position >> 2, position & 3, freq, phase, levels, error, shift))

    quantize(ring)

    with open(path, "w") as out:
        for channel in range(2):
            for word in range(1024):
                out.write(f"{ring_word(ring, channel, word):016x}\n")
        out.write(f"{len(plans)}\n")
        for number, (channel, slot, offset, frac, freq, phase, levels, error, shift) in enumerate(plans):
            length = len(levels)
            start = regen.burst_start(slot, offset)
            before = power(ring, channel, start, 4 * length)
            frame_levels = pad_levels(levels, rng)
            params = dict(offset=offset, frac=frac, freq=(freq + error) & 0xFFFF, phase=phase, metric=0)
            report = {}
            gain = regen.cancel(ring, channel, slot, params, frame_levels, length, report)
            after = power(ring, channel, start, 4 * length)
            depth = 10.0 * math.log10(max(after, 1) / before)
            print(f"burst {number}: channel {channel} start {start} frac {frac} length {length} "
                  f"errors {error} and {shift} corrected by {report['correction']} and {report['delta']} "
                  f"gain {gain} residue {depth:.1f} dB")
            out.write(f"{channel:x} {slot:x} {offset:x} {frac:x} {(freq + error) & 0xFFFF:x} {phase:x} "
                      f"{length:x} {levels_hex(frame_levels)}\n")
            for word in range(1024):
                value = ring_word(ring, channel, word)
                if breakage and number == 0 and word == (start >> 2) + 5:
                    value ^= 1
                out.write(f"{value:016x}\n")


DEPTH_ERRORS = [(0, 0), (1, 0), (2, 0), (5, 0), (11, 0), (20, 0), (46, 0), (0, 1), (0, 2), (30, 2)]


def depth_table(model=regen):
    """Residual power of clean, noise-free bursts against frequency and timing error."""
    rng = random.Random(7)
    rows = []
    for error, shift in DEPTH_ERRORS:
        depths = []
        for trial in range(4):
            ring = [[(0.0, 0.0)] * 4096 for _ in range(2)]
            levels = gmsk.nrzi_levels(frame_bits(random_data(rng, 21)))
            frac = trial
            synthesize(ring, 0, 200, levels, frac, 300, 1000, 60.0, 0.4 * trial)
            quantize(ring)
            before = power(ring, 0, 200, 4 * len(levels))
            position = 4 * 200 + frac + shift
            params = dict(offset=position >> 2, frac=position & 3, freq=300 + error, phase=1000, metric=0)
            model.cancel(ring, 0, 0, params, levels, len(levels))
            after = power(ring, 0, 200, 4 * len(levels))
            depths.append(10.0 * math.log10(max(after, 1) / before))
        rows.append((error, shift, float(np.mean(depths))))
        print(f"frequency error {error}, timing error {shift}: residue {np.mean(depths):.1f} dB "
              f"(amplitude 60, {len(levels)} levels)")
    return rows


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--break-model", action="store_true")
    parser.add_argument("--depth", action="store_true")
    parser.add_argument("--seed", type=int, help="add random frames and bursts from this seed")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    rng = random.Random(2026)
    cases = framer_cases(rng)
    extra = 0
    if arguments.seed is not None:
        rng = random.Random(arguments.seed)
        cases += random_framer_cases(rng, 60)
        extra = 8
    summary = write_framer(os.path.join(arguments.folder, "framer.txt"), cases, arguments.break_model)
    print("framer cases:", summary)
    write_regen(os.path.join(arguments.folder, "regen.txt"), rng, arguments.break_model, extra)
    if arguments.depth:
        depth_table()
