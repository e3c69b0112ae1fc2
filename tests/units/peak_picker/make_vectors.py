"""Write the peak picker testbench's metric stores and expected candidates from the model."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from golconda import bank, peak_picker


def burst_case(rng):
    # smooth noise floor with a few strong peaks and one saturated plateau
    entries = []
    for k in range(2048):
        entries.append((rng.randrange(32), rng.randint(1, 12)))
    for centre in rng.sample(range(20, 2020), 12):
        height = rng.choice([60, 200, 900, 2047])
        for step in range(-6, 7):
            value = max(1, height - abs(step) * height // 5)
            k = centre + step
            entries[k] = (entries[k][0], min(2047, max(entries[k][1], value)))
    for k in range(700, 705):
        entries[k] = (3, 2047)
    return entries, 48


def noise_case(rng):
    entries = [(rng.randrange(32), rng.randint(0, 20)) for _ in range(2048)]
    return entries, 16


def edge_case(rng):
    entries = [(rng.randrange(32), 5) for _ in range(2048)]
    for k in range(0, 3):
        entries[k] = (k + 1, 2047)
    for k in range(2045, 2048):
        entries[k] = (k & 31, 100 + k - 2045)
    for start, length, value in [(100, 2, 300), (200, 6, 300), (300, 1, 299), (301, 1, 300), (400, 4, 80)]:
        for k in range(start, start + length):
            entries[k] = (k & 31, value)
    entries[1000] = (9, 0)
    return entries, 0x18


def zero_case(rng):
    return [(rng.randrange(32), 0) for _ in range(2048)], 0x10


def main(folder):
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(11)
    cases = [burst_case(rng), noise_case(rng), edge_case(rng), zero_case(rng)]
    with open(os.path.join(folder, "stores.hex"), "w") as stores, \
         open(os.path.join(folder, "cases.hex"), "w") as expected:
        for number, (entries, threshold) in enumerate(cases):
            window_sum = sum(m for _, m in entries)
            table = peak_picker.pick(entries, window_sum, threshold)
            count = peak_picker.candidate_count(table)
            for word in bank.metric_words(entries):
                stores.write("%016x\n" % word)
            expected.write("%x %06x %02x %02x\n" % (number & 1, window_sum, threshold, count))
            taker = peak_picker.PeakTable(table)
            while True:
                taken = peak_picker.take_strongest(taker)
                if taken is None:
                    break
                expected.write("%03x %02x %03x\n" % taken)
            print("case %d: window sum %d, threshold %d, %d candidates" % (number, window_sum, threshold, count))


if __name__ == "__main__":
    main(sys.argv[1])
