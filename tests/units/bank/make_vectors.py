"""Write the bank testbench's ring contents and expected results from the model."""

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from golconda import bank, gmsk

# one scan per line of the command file: channel slot offset count rescore bin shift
COMMANDS = [
    (0, 1, 0, 2048, 0, 0, 9),
    (1, 3, 0, 2048, 0, 0, 7),
    (1, 3, 1001, 70, 0, 0, 11),
    (0, 1, 500, 5, 1, 0, 0),
    (1, 2, 2040, 6, 1, 31, 0),
    (0, 2, 1500, 64, 1, 16, 0),
    (0, 0, 1825, 100, 0, 0, 3),
    (1, 1, 0, 384, 0, 0, 0),
    (0, 3, 2047, 1, 0, 0, 6),
    (1, 0, 17, 1, 1, 5, 0),
    (1, 0, 3, 9, 0, 0, 5),
]


def make_ring(seed):
    rng = random.Random(seed)
    ring = []
    for channel in range(2):
        samples = [(rng.randint(-20, 20), rng.randint(-20, 20)) for _ in range(4096)]
        # add a few bursts of the reference at a frequency offset
        for burst in range(6):
            start = rng.randrange(4096)
            step = rng.randint(-3000, 3000)
            amplitude = rng.choice([4, 9, 15])
            phase = rng.randrange(65536)
            levels = gmsk.nrzi_levels(gmsk.REFERENCE_BITS + [rng.randint(0, 1) for _ in range(40)])
            phases = gmsk.phase_trajectory(levels)
            for n, value in enumerate(phases):
                angle = 2 * math.pi * ((value + phase + step * n) % 65536) / 65536
                index = (start + n) % 4096
                i, q = samples[index]
                i = max(-128, min(127, i + round(amplitude * math.cos(angle))))
                q = max(-128, min(127, q + round(amplitude * math.sin(angle))))
                samples[index] = (i, q)
        # full-scale corner values
        samples[100] = (-128, -128)
        samples[101] = (127, -128)
        # a quiet stretch in slot 1 of channel 1, whose small powers tie often
        if channel == 1:
            for index in range(1024, 1536):
                samples[index] = (rng.choice([-1, 0, 0, 0, 1]), rng.choice([-1, 0, 0, 0, 1]))
        ring.append(samples)
    return ring


def ring_words(samples):
    words = []
    for w in range(1024):
        value = 0
        for lane in range(4):
            i, q = samples[4 * w + lane]
            value |= ((i & 255) | ((q & 255) << 8)) << (16 * lane)
        words.append(value)
    return words


def main(folder):
    os.makedirs(folder, exist_ok=True)
    ring = make_ring(7)
    for channel in range(2):
        with open(os.path.join(folder, "ring%d.hex" % channel), "w") as handle:
            handle.writelines("%016x\n" % word for word in ring_words(ring[channel]))
    stores = [[0] * 512, [0] * 512]
    with open(os.path.join(folder, "commands.hex"), "w") as commands, \
         open(os.path.join(folder, "expected.hex"), "w") as expected:
        for channel, slot, offset, count, rescore, bin_number, shift in COMMANDS:
            commands.write("%x %x %03x %03x %x %02x %02x\n" % (channel, slot, offset, count, rescore, bin_number, shift))
            if rescore:
                for k, b, i, q, power in bank.rescore(ring, channel, slot, offset, count, bin_number):
                    expected.write("%03x %02x %04x %04x %08x\n" % (k, b, i & 0xFFFF, q & 0xFFFF, power))
            else:
                entries, window_sum = bank.scan(ring, channel, slot, shift, offset, count)
                stores[channel] = bank.metric_words(entries, offset, stores[channel])
                expected.write("%06x\n" % window_sum)
                for word in stores[channel]:
                    expected.write("%016x\n" % word)
    print("vectors in", folder)


if __name__ == "__main__":
    main(sys.argv[1])
