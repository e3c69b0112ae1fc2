#!/usr/bin/env python3
"""Write the decoder testbench vectors from the model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(__file__))

import bursts  # noqa: E402
from golconda import bank, demod, fit  # noqa: E402

SEED = 2026


def ring_words(ring):
    """A channel ring of 4096 (i, q) samples as 1024 64-bit words."""
    words = []
    for w in range(1024):
        word = 0
        for lane in range(4):
            i, q = ring[4 * w + lane]
            word |= ((i & 0xFF) | (q & 0xFF) << 8) << (16 * lane)
        words.append(word)
    return words


def scene(rng, kind):
    """Two channel rings and the burst of interest on one of them."""
    channel = int(rng.integers(0, 2))
    slot = int(rng.integers(0, 4))
    snr = {"clean": 40.0, "noisy": float(rng.uniform(8.0, 20.0)), "collision": 15.0, "noise": 0.0}[kind]
    amplitude = float(rng.uniform(15.0, 100.0))
    rings = []
    for _ in range(2):
        rings.append(bursts.noise(rng, amplitude / 10 ** (snr / 20)))
    offset = float(rng.uniform(2.0, 1000.0))
    freq = int(rng.integers(-7900, 7900))
    phase = int(rng.integers(0, 65536))
    levels = bursts.burst_levels(rng)
    start = 1024 * slot + offset
    if kind != "noise":
        bursts.add_burst(rings[channel], start, levels, amplitude, freq, phase)
    if kind == "collision":
        weaker = amplitude / 10 ** (float(rng.uniform(6.0, 10.0)) / 20)
        other = bursts.burst_levels(rng)
        bursts.add_burst(rings[channel], start + float(rng.uniform(-300, 300)), other, weaker,
                         int(rng.integers(-7900, 7900)), int(rng.integers(0, 65536)))
    quantized = [bursts.quantize(r) for r in rings]
    candidate = (int(round(offset)) + int(rng.integers(-1, 2)), round(freq / 512) % 32, int(rng.integers(0, 2048)))
    return quantized, channel, slot, candidate, levels


def write_demod(folder, count, rng):
    kinds = ["clean", "noisy", "collision", "noise"]
    with open(os.path.join(folder, "demod_ring.hex"), "w") as ring_file, \
            open(os.path.join(folder, "demod_case.hex"), "w") as case_file, \
            open(os.path.join(folder, "demod_branch.hex"), "w") as branch_file:
        errors = 0
        for index in range(count):
            kind = kinds[index % 4]
            rings, channel, slot, candidate, truth = scene(rng, kind)
            params = fit.fit(candidate, lambda o, c, b: bank.rescore(rings, channel, slot, o, c, b))
            if index % 5 == 4:
                params["freq"] += int(rng.integers(-24, 25))
            trace = []
            levels = demod.demodulate(rings, channel, slot, params, trace)
            for real, imaginary in trace:
                packed = 0
                for pattern in range(8):
                    packed |= (real[pattern] & 0x7F) << (56 + 7 * pattern)
                    packed |= (imaginary[pattern] & 0x7F) << (7 * pattern)
                branch_file.write(f"{packed:028x}\n")
            errors += sum(a != b for a, b in zip(levels, truth[:256]))
            for r in rings:
                for word in ring_words(r):
                    ring_file.write(f"{word:016x}\n")
            packed = sum(level << k for k, level in enumerate(levels))
            case_file.write(f"{channel:x} {slot:x} {params['offset']:03x} {params['frac']:x} "
                            f"{params['freq'] & 0xFFFF:04x} {params['phase']:04x} {packed:064x}\n")
            print(f"demod case {index}: {kind} channel {channel} slot {slot} offset {params['offset']} "
                  f"frac {params['frac']} freq {params['freq']} level errors against the burst {sum(a != b for a, b in zip(levels, truth[:256]))}")
    return errors


FIT_SPAN = 6


def write_fit(folder, count, rng):
    """Cases for the fit: the candidate, the bank's output around it, and the model's parameters."""
    with open(os.path.join(folder, "fit_table.hex"), "w") as table_file, \
            open(os.path.join(folder, "fit_case.hex"), "w") as case_file:
        for index in range(count):
            kind = ["clean", "noisy", "collision", "noise"][index % 4]
            rings, channel, slot, candidate, _ = scene(rng, kind)
            found = 1
            if index == 1:
                candidate = (0, 0, candidate[2])
            if index == 2:
                candidate = (2047, 31, candidate[2])
            if index == count - 1:
                found = 0
            base = candidate[0] - FIT_SPAN
            table = [[(i, q, i * i + q * q) for i, q in bank.score(rings, channel, slot, base + k)]
                     for k in range(2 * FIT_SPAN + 1)]
            if index == 3:
                kind = "flat"
                table = [[(0, 0, 0)] * 32 for _ in range(2 * FIT_SPAN + 1)]
            if index == 5:
                kind = "ramp"
                table = [[(100 * k + 7 * b, 5 * (b - candidate[1]) ** 2 - 40,
                           (100 * k + 7 * b) ** 2 + (5 * (b - candidate[1]) ** 2 - 40) ** 2) for b in range(32)]
                         for k in range(2 * FIT_SPAN + 1)]
            commands = []

            def rescore(offset, number, centre):
                commands.append(offset)
                results = []
                for k in range(offset, offset + number):
                    for delta in (-1, 0, 1):
                        b = (centre + delta) % 32
                        results.append((k % 2048, b) + table[k - base][b])
                return results

            params = fit.fit(candidate, rescore)
            for row in table:
                for i, q, power in row:
                    table_file.write(f"{i & 0xFFFF:04x} {q & 0xFFFF:04x} {power:08x}\n")
            case_file.write(f"{found:x} {candidate[0]:03x} {candidate[1]:02x} {candidate[2]:03x} {base & 0x1FFF:04x} "
                            f"{params['offset']:03x} {params['frac']:x} {params['freq'] & 0xFFFF:04x} "
                            f"{params['phase']:04x} {len(commands):x}\n")
            print(f"fit case {index}: {kind} candidate {candidate} found {found} -> offset {params['offset']} "
                  f"frac {params['frac']} freq {params['freq']} phase {params['phase']} commands {len(commands)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--demod-cases", type=int, default=12)
    parser.add_argument("--fit-cases", type=int, default=32)
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    write_fit(args.folder, args.fit_cases, rng)
    write_demod(args.folder, args.demod_cases, rng)


if __name__ == "__main__":
    main()
