#!/usr/bin/env python3
"""Cancellation depth on the model"""

import argparse
import hashlib
import json
import math
import multiprocessing
import os
import sys
import time
import traceback

import numpy as np

from golconda import bank, cases, demod, fit, framer, gmsk, regen

RING_SAMPLES = 4096
SLOT_SAMPLES = 1024
CHANNEL = 0
SLOT = 0
PASS_NUMBER = 1
BINS = 32

# The strong burst of the bench workload. It stays below the 8-bit rails with noise at 20 dB.
AMPLITUDE = 72.0
SECOND_BELOW_DB = 10.0
SINGLE_START = (8.0, 1016.0)
PAIR_START = (8.0, 200.0)
DOPPLER_BINS = 16

DESCRIPTION = """\
Measure how deeply the model's regenerator (regen.cancel) removes a decoded
burst from the sample ring, and what that is worth to a weaker burst under it.

Bursts are built by cases.Burst at amplitude 72 with a random AIS position
report (cases.random_report), a frequency drawn uniformly from -16 to +16 bins
of 512 units (2**-16 turn per sample), a carrier phase uniform over the turn
and a start uniform over 8 to 1016 samples into slot 0 of channel 0. The start
fraction is continuous (cases.Burst interpolates its phase), or a whole number
of quarter samples with --timing quarter. Complex Gaussian noise is added at
the per-sample SNR, A**2 / (2 sigma**2) with sigma per part, and the ring is
rounded and clipped to 8 bits as cases.quantize does. Channel 1 is left at 0.

The decode follows golconda.top: fit.fit from the candidate (round(start),
round(freq / 512) mod 32) through bank.rescore, demod.demodulate, then
framer.frame with an empty sent list. A burst counts as decoded when the
framer's CRC passes. A pass whose levels differ from the sent ones is counted
as false and still measured. regen.cancel then runs on the ring.

Residue of one decoded burst, in dB:
  10 log10( sum |c(n) - d(n)|**2 / sum |c(n)|**2 )
where c is the clean complex burst before noise and quantization, and d is
the correction that regen.cancel applied (ring before minus ring after,
including any saturation). Both sums run over the burst's samples: every n
where c is not 0, including the two ramp-down bits, or where d is not 0.
"Body" repeats the median over the full-power samples only, leaving out the
ramp-down and one sample at each end of the rest. This takes away the
samples that a fractional start moves in or out of the regenerated span. A
sample counts as saturated when cancel changed it and left a part at -128 or
+127. Per SNR the decode rate, median, 95th percentile (numpy linear
interpolation) and worst (highest) residue of the decoded bursts are given.
The split line gives the mean residue power of each part of the burst (the
samples before the start, the first and last full-power samples, the body
between them and the ramp-down) against the whole burst's power.

Pairs: burst A as above, but starting 8 to 200 samples into the slot, and
burst B 10 dB below A with other data, frequency and phase, starting
uniformly within A's samples. The noise is set by A's SNR. B is decoded at
its own candidate from the ring as received ("without"), and from the ring
after A has been decoded at its candidate and, when its CRC passed,
cancelled ("with"). As a bound, B is also decoded from B alone in the same
noise ("alone"). The share is the number of pairs in which B passes its CRC
with the sent levels, over all pairs.

The model is imported from PYTHONPATH (normally model), and the regenerator
file that was used is printed with the first 12 digits of its SHA-256.

The run fails (FAIL line, exit code 1) when a trial raises, when no burst
decodes at some SNR or no A decodes in some pair set, when the SNR of the
limit is not measured, or when the 95th percentile there is above --limit.
"""


def clean_burst(rng, start_range, amplitude):
    report = cases.random_report(rng)
    start = float(rng.uniform(*start_range))
    bin_offset = float(rng.uniform(-DOPPLER_BINS, DOPPLER_BINS))
    phase = float(rng.uniform(0.0, 2.0 * math.pi))
    return cases.Burst(CHANNEL, start, bin_offset, amplitude, phase, report)


def quarter_timing(burst):
    burst.start = math.floor(burst.start * 4.0) / 4.0


def noise(rng, snr):
    sigma = AMPLITUDE / math.sqrt(2.0 * 10.0 ** (snr / 10.0))
    return sigma * (rng.standard_normal(RING_SAMPLES) + 1j * rng.standard_normal(RING_SAMPLES))


def received_ring(signal):
    i, q = cases.quantize(signal)
    channel = [(int(a), int(b)) for a, b in zip(i, q)]
    return [channel, [(0, 0)] * RING_SAMPLES], cases.clipped([signal])


def wrapped(value):
    return (value + 32768) % 65536 - 32768


def decode(ring, burst):
    """Run the block's decode chain from the burst's true candidate."""
    freq = burst.bin_offset * cases.BIN_STEP
    candidate = (int(round(burst.start)) - SLOT_SAMPLES * SLOT, int(round(freq / fit.BIN_STEP)) % BINS, 0)

    def rescore(offset, count, bin_number):
        return bank.rescore(ring, CHANNEL, SLOT, offset, count, bin_number)

    params = fit.fit(candidate, rescore)
    levels = demod.demodulate(ring, CHANNEL, SLOT, params)
    ring_start = (SLOT_SAMPLES * SLOT + params["offset"]) % RING_SAMPLES
    result = framer.frame(levels, CHANNEL, PASS_NUMBER, ring_start, params["metric"], params["freq"],
                          framer.SentList())
    sent = gmsk.nrzi_levels(burst.bits, start_level=1)
    length = result["length"]
    correct = result["ok"] and length == len(sent) - cases.RAMP_DOWN_BITS and result["levels"][:length] == sent[:length]
    position = params["offset"] + params["frac"] / 4.0
    errors = dict(timing=position - burst.start, freq=wrapped(params["freq"] - int(round(freq))))
    return params, result, correct, errors


def cancel(ring, params, result):
    """Cancel a decoded burst and return the correction applied and the saturated samples."""
    before = np.array(ring[CHANNEL], dtype=np.int64)
    regen.cancel(ring, CHANNEL, SLOT, params, result["levels"], result["length"])
    after = np.array(ring[CHANNEL], dtype=np.int64)
    changed = np.any(before != after, axis=1)
    at_rail = np.any((after == -128) | (after == 127), axis=1)
    correction = (before[:, 0] - after[:, 0]) + 1j * (before[:, 1] - after[:, 1])
    return correction, int(np.sum(changed & at_rail))


SPLIT = ("before the start", "first sample", "body", "last sample", "ramp-down")


def residue(burst, clean, correction):
    """Residue in dB over the burst's samples and over its full-power body, and its split by part."""
    time_from_start = np.arange(RING_SAMPLES) - burst.start
    ramp_start = gmsk.SAMPLES_PER_BIT * (len(burst.bits) - cases.RAMP_DOWN_BITS)
    inside = (clean != 0) | (correction != 0)
    body = (time_from_start >= 1) & (time_from_start < ramp_start - 1)
    error = np.abs(clean - correction) ** 2
    power = np.abs(clean) ** 2
    total = 10.0 * math.log10(np.sum(error[inside]) / np.sum(power[inside]))

    # Split the residue by part of the burst, as shares of the whole burst's power
    parts = [time_from_start < 0, (time_from_start >= 0) & (time_from_start < 1), body,
             (time_from_start >= ramp_start - 1) & (time_from_start < ramp_start), time_from_start >= ramp_start]
    split = [float(np.sum(error[inside & part]) / np.sum(power[inside])) for part in parts]
    return total, 10.0 * math.log10(np.sum(error[body]) / np.sum(power[body])), split


def true_parameters(params, burst):
    position = int(round(4.0 * burst.start))
    exact = dict(params)
    exact.update(offset=(position >> 2) - SLOT_SAMPLES * SLOT, frac=position & 3,
                 freq=int(round(burst.bin_offset * cases.BIN_STEP)))
    return exact


def single_trial(job):
    seed, snr, index, options = job
    try:
        rng = np.random.default_rng(seed)
        burst = clean_burst(rng, SINGLE_START, AMPLITUDE)
        if options["timing"] == "quarter":
            quarter_timing(burst)
        clean = burst.waveform(RING_SAMPLES)
        ring, clipped = received_ring(clean + noise(rng, snr))
        params, result, correct, errors = decode(ring, burst)
        outcome = dict(index=index, decoded=bool(result["ok"]), correct=bool(correct), clipped=clipped, **errors)
        if result["ok"]:
            if options["true_parameters"]:
                params = true_parameters(params, burst)
            correction, saturated = cancel(ring, params, result)
            outcome["residue"], outcome["body"], outcome["split"] = residue(burst, clean, correction)
            outcome["saturated"] = saturated
        return outcome
    except Exception:
        return dict(index=index, error=traceback.format_exc())


def pair_trial(job):
    seed, snr, index, options = job
    try:
        rng = np.random.default_rng(seed)
        first = clean_burst(rng, PAIR_START, AMPLITUDE)
        second = clean_burst(rng, PAIR_START, AMPLITUDE / 10.0 ** (SECOND_BELOW_DB / 20.0))
        second.start = first.start + float(rng.uniform(0.0, gmsk.SAMPLES_PER_BIT * len(first.bits)))
        if options["timing"] == "quarter":
            quarter_timing(first)
            quarter_timing(second)
        first_clean = first.waveform(RING_SAMPLES)
        second_clean = second.waveform(RING_SAMPLES)
        received_noise = noise(rng, snr)
        ring, clipped = received_ring(first_clean + second_clean + received_noise)
        untouched = [list(ring[0]), list(ring[1])]

        # Decode B as received, and alone in the same noise
        _, _, second_without, _ = decode(untouched, second)
        alone, _ = received_ring(second_clean + received_noise)
        _, _, second_alone, _ = decode(alone, second)

        # Decode and cancel A, then decode B from the residue
        params, result, first_correct, _ = decode(ring, first)
        outcome = dict(index=index, first_decoded=bool(result["ok"]), first_correct=bool(first_correct),
                       clipped=clipped)
        if result["ok"]:
            correction, _ = cancel(ring, params, result)
            outcome["first_residue"], _, _ = residue(first, first_clean, correction)
        _, _, second_with, _ = decode(ring, second)
        outcome["second_with"] = bool(second_with)
        outcome["second_without"] = bool(second_without)
        outcome["second_alone"] = bool(second_alone)
        return outcome
    except Exception:
        return dict(index=index, error=traceback.format_exc())


def seed_for(seed, kind, snr, index):
    return [seed, kind, int(round(10.0 * snr)) + 10000, index]


def run_set(pool, name, function, jobs):
    started = time.time()
    results = []
    step = max(1, len(jobs) // 6)
    for result in pool.imap(function, jobs, chunksize=2):
        results.append(result)
        if len(results) % step == 0 or len(results) == len(jobs):
            print("  %s: %d/%d done, %.0f s" % (name, len(results), len(jobs), time.time() - started), flush=True)
    return results


def percentile(values, share):
    return float(np.percentile(np.array(values), share))


def summarize_single(snr, results):
    decoded = [r for r in results if r["decoded"]]
    row = dict(snr=snr, count=len(results), decoded=len(decoded), false=sum(1 for r in decoded if not r["correct"]),
               clipped=sum(r["clipped"] for r in results))
    if decoded:
        values = [r["residue"] for r in decoded]
        row.update(median=percentile(values, 50), p95=percentile(values, 95), worst=max(values),
                   median_body=percentile([r["body"] for r in decoded], 50),
                   saturated=sum(r["saturated"] for r in decoded),
                   split=[float(np.mean([r["split"][k] for r in decoded])) for k in range(len(SPLIT))],
                   freq_rms=float(np.sqrt(np.mean([r["freq"] ** 2 for r in decoded]))),
                   timing_rms=float(np.sqrt(np.mean([r["timing"] ** 2 for r in decoded]))))
    return row


def summarize_pairs(snr, results):
    first = [r for r in results if r["first_decoded"]]
    row = dict(snr=snr, count=len(results), first_decoded=len(first),
               second_with=sum(1 for r in results if r["second_with"]),
               second_without=sum(1 for r in results if r["second_without"]),
               second_alone=sum(1 for r in results if r["second_alone"]))
    if first:
        row["first_median"] = percentile([r["first_residue"] for r in first], 50)
    return row


def by_frequency_error(results):
    # Group the decoded bursts by their fit's frequency error
    edges = [(0, 2), (3, 5), (6, 10), (11, 20), (21, 10 ** 6)]
    lines = []
    for low, high in edges:
        values = [r["residue"] for r in results if r["decoded"] and low <= abs(r["freq"]) <= high]
        if values:
            label = "%d to %d" % (low, high) if high < 10 ** 6 else "%d and more" % low
            lines.append("    |freq error| %-12s %4d bursts, median %6.1f dB" % (label, len(values),
                                                                                   percentile(values, 50)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--seed", type=int, default=1, help="seed of every burst, noise and payload (default 1)")
    parser.add_argument("--count", type=int, default=300, help="bursts per SNR (default 300)")
    parser.add_argument("--pairs", type=int, default=300, help="pairs per SNR, 0 to leave them out (default 300)")
    parser.add_argument("--snr", type=float, nargs="+", default=[20.0, 15.0, 10.0],
                        help="per-sample SNR of the single bursts and of burst A, in dB (default 20 15 10)")
    parser.add_argument("--limit", type=float, default=-20.0,
                        help="highest allowed 95th percentile residue at --limit-snr, in dB (default -20)")
    parser.add_argument("--limit-snr", type=float, default=10.0, help="SNR at which --limit applies (default 10)")
    parser.add_argument("--timing", choices=("continuous", "quarter"), default="continuous",
                        help="start fraction: continuous, or whole quarter samples (default continuous)")
    parser.add_argument("--true-parameters", action="store_true",
                        help="cancel single bursts with the true frequency and the true start, rounded to a unit "
                             "and a quarter sample, in place of the fit's (the phase stays the fit's)")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes, 1 to 4 (default 4)")
    parser.add_argument("--output", help="write every trial and the summary to this JSON file")
    arguments = parser.parse_args()

    jobs = min(max(arguments.jobs, 1), 4)
    options = dict(timing=arguments.timing, true_parameters=arguments.true_parameters)
    print("cancellation depth: seed %d, %d bursts and %d pairs per SNR, SNR %s dB, timing %s%s, %d processes"
          % (arguments.seed, arguments.count, arguments.pairs, " ".join("%g" % s for s in arguments.snr),
             arguments.timing, ", true parameters" if arguments.true_parameters else "", jobs), flush=True)
    with open(regen.__file__, "rb") as handle:
        regen_hash = hashlib.sha256(handle.read()).hexdigest()[:12]
    print("regenerator %s, sha256 %s" % (os.path.relpath(regen.__file__), regen_hash), flush=True)
    started = time.time()
    failures = []
    record = dict(seed=arguments.seed, count=arguments.count, pairs=arguments.pairs, options=options,
                  regen=os.path.relpath(regen.__file__), regen_sha256=regen_hash,
                  single=[], pair=[], trials={})

    with multiprocessing.Pool(jobs) as pool:
        for snr in arguments.snr:
            work = [(seed_for(arguments.seed, 1, snr, k), snr, k, options) for k in range(arguments.count)]
            results = run_set(pool, "single %g dB" % snr, single_trial, work)
            record["trials"]["single %g" % snr] = results
            crashed = [r for r in results if "error" in r]
            if crashed:
                failures.append("single burst %d at %g dB raised:\n%s" % (crashed[0]["index"], snr, crashed[0]["error"]))
                continue
            row = summarize_single(snr, results)
            record["single"].append(row)
            if not row["decoded"]:
                failures.append("no burst decoded at %g dB" % snr)
                continue
            print("  %g dB: decoded %d/%d, residue median %.1f, 95%% %.1f, worst %.1f dB"
                  % (snr, row["decoded"], row["count"], row["median"], row["p95"], row["worst"]), flush=True)
            if not arguments.true_parameters:
                for line in by_frequency_error(results):
                    print(line)
            print("    split: " + ", ".join("%s %.1f dB" % (name, 10.0 * math.log10(max(share, 1e-12)))
                                         for name, share in zip(SPLIT, row["split"])))

        for snr in arguments.snr if arguments.pairs > 0 else []:
            work = [(seed_for(arguments.seed, 2, snr, k), snr, k, options) for k in range(arguments.pairs)]
            results = run_set(pool, "pairs %g dB" % snr, pair_trial, work)
            record["trials"]["pair %g" % snr] = results
            crashed = [r for r in results if "error" in r]
            if crashed:
                failures.append("pair %d at %g dB raised:\n%s" % (crashed[0]["index"], snr, crashed[0]["error"]))
                continue
            row = summarize_pairs(snr, results)
            record["pair"].append(row)
            if not row["first_decoded"]:
                failures.append("no burst A decoded in the pairs at %g dB" % snr)

    # Print the tables
    print()
    print("SNR dB  decoded    false  median  95th %  worst   body     saturated  clipped in")
    for row in record["single"]:
        if row["decoded"]:
            print("%6g  %4d/%-4d  %5d  %6.1f  %6.1f  %6.1f  %7.1f  %9d  %10d"
                  % (row["snr"], row["decoded"], row["count"], row["false"], row["median"], row["p95"], row["worst"],
                     row["median_body"], row["saturated"], row["clipped"]))
        else:
            print("%6g  %4d/%-4d  no residue measured" % (row["snr"], row["decoded"], row["count"]))
    if record["pair"]:
        print()
        print("A SNR dB  A decoded  B with cancel  B without  B alone  A residue median")
        for row in record["pair"]:
            median = "%.1f dB" % row["first_median"] if "first_median" in row else "none"
            print("%8g  %4d/%-4d  %5.1f%%         %5.1f%%     %5.1f%%   %s"
                  % (row["snr"], row["first_decoded"], row["count"], 100.0 * row["second_with"] / row["count"],
                     100.0 * row["second_without"] / row["count"], 100.0 * row["second_alone"] / row["count"],
                     median))

    # Judge the limit
    limit_rows = [row for row in record["single"] if row["snr"] == arguments.limit_snr and row["decoded"]]
    if not limit_rows:
        failures.append("no residue measured at %g dB, the limit cannot be checked" % arguments.limit_snr)
    elif limit_rows[0]["p95"] > arguments.limit:
        failures.append("95th percentile residue %.1f dB at %g dB is above the limit of %g dB"
                        % (limit_rows[0]["p95"], arguments.limit_snr, arguments.limit))

    record["failures"] = failures
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as handle:
            json.dump(record, handle, indent=1)
        print("\ntrials written to %s" % arguments.output)

    print("\nrun time %.0f s" % (time.time() - started))
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        return 1
    print("PASS 95th percentile residue %.1f dB at %g dB, limit %g dB"
          % (limit_rows[0]["p95"], arguments.limit_snr, arguments.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
