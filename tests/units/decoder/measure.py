#!/usr/bin/env python3
"""Measure the fit and detector models on generated bursts: parameter errors and decoded levels."""

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(__file__))

import bursts  # noqa: E402
from golconda import bank, demod, fit  # noqa: E402


def trial(arguments):
    seed, snr, interferer, freq_error, low, high = arguments
    rng = np.random.default_rng(seed)
    amplitude = float(rng.uniform(low, high))
    ring = bursts.noise(rng, amplitude / 10 ** (snr / 20))
    start = float(rng.uniform(4.0, 1000.0))
    freq = int(rng.integers(-7900, 7900))
    phase = int(rng.integers(0, 65536))
    levels = bursts.burst_levels(rng)
    bursts.add_burst(ring, start, levels, amplitude, freq, phase)
    if interferer is not None:
        other = bursts.burst_levels(rng)
        bursts.add_burst(ring, start + float(rng.uniform(-300.0, 300.0)), other, amplitude / 10 ** (interferer / 20),
                         int(rng.integers(-7900, 7900)), int(rng.integers(0, 65536)))
    rings = [bursts.quantize(ring)]
    candidate = (int(round(start)) + int(rng.integers(-1, 2)), round(freq / 512) % 32, 0)
    params = fit.fit(candidate, lambda o, c, b: bank.rescore(rings, 0, 0, o, c, b))
    position = params["offset"] + params["frac"] / 4
    truth = phase + freq * (position - start)
    phase_error = (params["phase"] - truth + 32768) % 65536 - 32768
    params["freq"] += freq_error
    decided = demod.demodulate(rings, 0, 0, params)
    errors = sum(a != b for a, b in zip(decided, levels[:256]))
    return position - start, params["freq"] - freq_error - freq, phase_error, errors


def report(name, results):
    results = np.array(results, dtype=np.float64)
    timing, freq, phase, errors = results.T
    print(f"{name:34s} timing rms {np.sqrt(np.mean(timing ** 2)):.3f} max {np.max(np.abs(timing)):.2f} sample, "
          f"freq rms {np.sqrt(np.mean(freq ** 2)):.1f} max {np.max(np.abs(freq)):.0f}, "
          f"phase rms {np.sqrt(np.mean(phase ** 2)):.0f}, "
          f"bursts with level errors {int(np.sum(errors > 0))}/{len(errors)}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=200)
    parser.add_argument("--only", default="", help="run the conditions whose name contains this text")
    args = parser.parse_args()
    conditions = [("clean, 40 dB", 40.0, None, 0, 15.0, 60.0)]
    conditions += [(f"noisy, {snr} dB", float(snr), None, 0, 15.0, 60.0) for snr in (20, 15, 10, 7, 5)]
    conditions += [(f"collision {gap} dB below, 15 dB", 15.0, float(gap), 0, 15.0, 60.0) for gap in (10, 6)]
    conditions += [(f"frequency off by {error}, 15 dB", 15.0, None, error, 15.0, 60.0) for error in (16, 32, 48, 64)]
    conditions += [(f"amplitude {low:.0f} to {high:.0f}, 15 dB", 15.0, None, 0, low, high)
                   for low, high in ((4.0, 8.0), (90.0, 120.0))]
    if args.only:
        conditions = [c for c in conditions if args.only in c[0]]
    with multiprocessing.Pool(4) as pool:
        for index, (name, snr, interferer, freq_error, low, high) in enumerate(conditions):
            jobs = [(1000 * index + k, snr, interferer, freq_error, low, high) for k in range(args.bursts)]
            report(name, pool.map(trial, jobs))


if __name__ == "__main__":
    main()
