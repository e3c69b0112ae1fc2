"""METRIC_SHIFT detection range"""

import argparse
import csv
import math
import multiprocessing
import os
import sys
import time
import traceback

import numpy as np

from golconda import bank, cases, gmsk, peak_picker, top

SAMPLES = 3 * cases.SLOT_SAMPLES
START_RANGE = (4.0, 2040.0)
SCORED_OFFSETS = 2 * cases.SLOT_SAMPLES

# Keep carriers within 15.5 bins of zero. Above +15.5 the best bin is 16, which the fit takes as -16, so
# such a burst is lost at every amplitude.
DOPPLER_BINS = 15.5
GAP_SAMPLES = 8
SNR_DB = 30.0
TRIALS = 20
TRIALS_MAX = 50000
TRIAL_SECONDS = 300.0
JOBS = 4
JOBS_MAX = 16

# A lost window counts as near an edge when a carrier lies within this many bins of the edge between two
# bins (a half-integer bin offset), where the burst's power is split between the two bins
EDGE_NEAR_BINS = 0.05

THRESHOLD = 0x50
MAX_PASSES = top.SETTING_DEFAULTS["MAX_PASSES"]
SHIFTS = (10, 12)
CASE_BURSTS = {"lone": 1, "pair": 2}

# Where the bursts lie in the window. A burst that starts late in the second slot leaves part of its data
# beyond the scored offsets, which lowers the window mean, so the placements give different ranges:
#   window  every start drawn from the whole start range
#   first   the first burst starts in the first slot, the others anywhere clear after it
#   whole   every burst lies wholly within the scored offsets
PLACEMENTS = ("window", "first", "whole")

# Noise at 30 dB clips no sample up to 115 LSB. At 120 LSB a few samples clip, and at full scale (127)
# about 80 of a burst's 900 or so do, as cases.py allows.
AMPLITUDES = (4, 5, 6, 8, 10, 15, 20, 30, 40, 50, 60, 65, 70, 75, 80, 85, 90, 95, 100, 105, 110, 115, 120, 127)

POINT_FIELDS = ("metric_shift", "case", "amplitude", "carrier", "trials", "found", "lost_near_edge", "late_trials",
                "late_found", "bursts", "bursts_sent", "false_messages", "crc_failures", "candidates",
                "clipped_samples", "clipped_trials", "peak_metric_mean", "passing_metric_mean",
                "saturated_offsets_mean")
TRIAL_FIELDS = ("metric_shift", "case", "amplitude", "carrier", "trial", "found", "near_edge", "late", "bursts",
                "bursts_sent", "false_messages", "messages", "crc_failures", "candidates", "last_pass",
                "clipped_samples", "peak_metric", "passing_metric", "saturated_offsets", "starts", "bins")


class RunError(Exception):
    pass


# Window contents

def noise_sigma(amplitude, snr):
    return amplitude / math.sqrt(2.0 * 10.0 ** (snr / 10.0))


def burst_span(burst):
    return gmsk.SAMPLES_PER_BIT * len(burst.bits)


def place(rng, bursts, placement):
    # Draw the starts again until consecutive bursts are clear of each other and the placement holds
    low, high = START_RANGE
    if placement == "whole":
        high = min(high, SCORED_OFFSETS - max(burst_span(burst) for burst in bursts))
    for _ in range(100000):
        starts = sorted(float(rng.uniform(low, high)) for _ in bursts)
        clear = all(starts[n + 1] >= starts[n] + burst_span(bursts[n]) + GAP_SAMPLES for n in range(len(bursts) - 1))
        inside = placement != "first" or starts[0] < cases.SLOT_SAMPLES - low
        if placement == "whole":
            inside = all(start + burst_span(burst) <= SCORED_OFFSETS for burst, start in zip(bursts, starts))
        if clear and inside:
            for burst, start in zip(bursts, starts):
                burst.start = start
            return
    raise RunError("no clear %s placement for %d bursts" % (placement, len(bursts)))


def build_window(case, amplitude, trial, placement="window", carrier=None, span=DOPPLER_BINS):
    # A carrier of None draws each burst's carrier uniformly over +-span bins. A fixed carrier replaces the
    # drawn one after the draw, so the payloads, phases, starts and noise stay those of the same trial.
    rng = np.random.default_rng([list(CASE_BURSTS).index(case), amplitude, trial])
    bursts = []
    for _ in range(CASE_BURSTS[case]):
        bin_offset = float(rng.uniform(-span, span))
        if carrier is not None:
            bin_offset = carrier
        phase = float(rng.uniform(0.0, 2.0 * math.pi))
        bursts.append(cases.Burst(0, 0.0, bin_offset, float(amplitude), phase, cases.random_report(rng)))
    place(rng, bursts, placement)

    sigma = noise_sigma(amplitude, SNR_DB)
    channels = []
    for channel in range(2):
        signal = sigma * (rng.standard_normal(SAMPLES) + 1j * rng.standard_normal(SAMPLES))
        for burst in bursts:
            if burst.channel == channel:
                signal = signal + burst.waveform(SAMPLES)
        channels.append(signal)

    i0, q0 = cases.quantize(channels[0])
    i1, q1 = cases.quantize(channels[1])
    samples = list(zip(i0.tolist(), q0.tolist(), i1.tolist(), q1.tolist()))
    return bursts, samples, cases.clipped(channels)


# Truth and messages

def truth(burst):
    payload = cases.transmission_order(cases.position_report(**burst.report))
    fcs = cases.crc16_register(payload) ^ 0xFFFF
    length, words = cases.payload_words(payload)
    return burst.channel, fcs, length, words


def message_key(words):
    return words[0] >> 31, words[1] & 0xFFFF, (words[0] >> 8) & 0xFF, list(words[2:])


def first_scan(samples, metric_shift, threshold):
    # Score channel 0 as the first pass sees it, for the peak against the threshold
    ring = [[(0, 0)] * bank.RING_SAMPLES for _ in range(2)]
    for index, sample in enumerate(samples):
        ring[0][index] = sample[0:2]
        ring[1][index] = sample[2:4]
    entries, window_sum = bank.scan(ring, 0, 0, metric_shift)
    metrics = [metric for _, metric in entries]
    passing = (threshold * window_sum + (1 << peak_picker.THRESHOLD_SHIFT) - 1) >> peak_picker.THRESHOLD_SHIFT
    return max(metrics), max(passing, 1), metrics.count(bank.METRIC_MAX)


# Trials

def edge_distance(bin_offset):
    return abs(bin_offset - (math.floor(bin_offset) + 0.5))


def carrier_label(carrier):
    return "uniform" if carrier is None else "%.3f" % carrier


def trial(job):
    metric_shift, case, amplitude, carrier, number, placement, span, threshold = job
    try:
        bursts, samples, clipped = build_window(case, amplitude, number, placement, carrier, span)
        settings = {"THRESHOLD": threshold, "METRIC_SHIFT": metric_shift, "MAX_PASSES": MAX_PASSES}
        messages, counters = top.run(settings, samples)
        if counters["WINDOWS_DONE"] != 1:
            raise RunError("%d windows done, 1 expected" % counters["WINDOWS_DONE"])

        # Match every burst to a message by channel, FCS, length and payload
        keys = [message_key(words) for words in messages]
        sent = 0
        for burst in bursts:
            channel, fcs, length, words = truth(burst)
            if (channel, fcs, length, words) in keys:
                sent += 1
        false_messages = len(messages) - sent
        last_pass = max([(words[0] >> 28) & 7 for words in messages], default=0)

        # Mark a trial late when its last burst starts in the second slot. Offsets past the window then
        # leave out part of that burst's data, which lowers the window mean.
        peak, passing, saturated = first_scan(samples, metric_shift, threshold)
        near_edge = any(edge_distance(burst.bin_offset) <= EDGE_NEAR_BINS for burst in bursts)
        return dict(metric_shift=metric_shift, case=case, amplitude=amplitude, carrier=carrier_label(carrier),
                    trial=number, found=int(sent == len(bursts)), near_edge=int(near_edge),
                    late=int(bursts[-1].start >= cases.SLOT_SAMPLES),
                    bursts=len(bursts), bursts_sent=sent,
                    false_messages=false_messages, messages=len(messages), crc_failures=counters["CRC_FAILURES"],
                    candidates=counters["CANDIDATES"], last_pass=last_pass, clipped_samples=clipped,
                    peak_metric=peak, passing_metric=passing, saturated_offsets=saturated,
                    starts=" ".join("%.2f" % burst.start for burst in bursts),
                    bins=" ".join("%.2f" % burst.bin_offset for burst in bursts))
    except Exception:
        return dict(job=job, error=traceback.format_exc())


def summarize(point, results):
    metric_shift, case, amplitude, carrier = point
    return dict(metric_shift=metric_shift, case=case, amplitude=amplitude, carrier=carrier_label(carrier),
                trials=len(results), found=sum(r["found"] for r in results),
                lost_near_edge=sum(r["near_edge"] for r in results if not r["found"]),
                late_trials=sum(r["late"] for r in results),
                late_found=sum(r["found"] for r in results if r["late"]),
                bursts=sum(r["bursts"] for r in results),
                bursts_sent=sum(r["bursts_sent"] for r in results),
                false_messages=sum(r["false_messages"] for r in results),
                crc_failures=sum(r["crc_failures"] for r in results),
                candidates=sum(r["candidates"] for r in results),
                clipped_samples=sum(r["clipped_samples"] for r in results),
                clipped_trials=sum(1 for r in results if r["clipped_samples"]),
                peak_metric_mean=round(float(np.mean([r["peak_metric"] for r in results])), 1),
                passing_metric_mean=round(float(np.mean([r["passing_metric"] for r in results])), 1),
                saturated_offsets_mean=round(float(np.mean([r["saturated_offsets"] for r in results])), 1))


def print_row(row):
    print("%5d  %-4s  %5d  %8s  %6d/%-6d  %5d  %6d/%-6d  %6d/%-6d  %5d  %6d  %7d  %8.0f  %8.0f  %6.1f  %7d" % (
        row["metric_shift"], row["case"], row["amplitude"], row["carrier"], row["found"], row["trials"],
        row["lost_near_edge"], row["late_found"], row["late_trials"], row["bursts_sent"], row["bursts"],
        row["false_messages"], row["crc_failures"],
        row["candidates"], row["peak_metric_mean"], row["passing_metric_mean"], row["saturated_offsets_mean"],
        row["clipped_samples"]), flush=True)


def print_summary(rows, shifts, case_names, carriers, trials):
    print()
    print("Summary, amplitudes in LSB")
    for metric_shift in shifts:
        for case in case_names:
            for carrier in carriers:
                points = [r for r in rows if r["metric_shift"] == metric_shift and r["case"] == case
                          and r["carrier"] == carrier_label(carrier)]
                every = [r["amplitude"] for r in points if r["found"] == r["trials"]]
                none = [r["amplitude"] for r in points if r["found"] == 0]
                some = [r["amplitude"] for r in points if 0 < r["found"] < r["trials"]]
                print("shift %2d %-4s carrier %-8s: %d of %d at %s, fewer at %s, 0 at %s" % (
                    metric_shift, case, carrier_label(carrier), trials, trials, spans(every, points),
                    spans(some, points), spans(none, points)))


def spans(chosen, points):
    # List runs of neighbouring amplitudes as first to last
    amplitudes = [r["amplitude"] for r in points]
    runs = []
    for amplitude in amplitudes:
        if amplitude not in chosen:
            continue
        if runs and amplitudes.index(amplitude) == amplitudes.index(runs[-1][1]) + 1:
            runs[-1][1] = amplitude
        else:
            runs.append([amplitude, amplitude])
    if not runs:
        return "none"
    return ", ".join("%d" % first if first == last else "%d to %d" % (first, last) for first, last in runs)


def write_csv(path, fields, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({field: row[field] for field in fields})


def check_options(args):
    for metric_shift in args.shifts:
        if not 0 <= metric_shift <= 31:
            raise RunError("METRIC_SHIFT %d is outside 0 to 31" % metric_shift)
    for amplitude in args.amplitudes:
        if not 1 <= amplitude <= 127:
            raise RunError("amplitude %d LSB is outside 1 to 127" % amplitude)
    for case in args.cases:
        if case not in CASE_BURSTS:
            raise RunError("unknown case %s" % case)
    if not 1 <= args.jobs <= JOBS_MAX:
        raise RunError("jobs must be 1 to %d" % JOBS_MAX)
    if not 1 <= args.trials <= TRIALS_MAX:
        raise RunError("trials must be 1 to %d" % TRIALS_MAX)
    if args.placement not in PLACEMENTS:
        raise RunError("unknown placement %s" % args.placement)
    if not 1 <= args.threshold <= 0xFF:
        raise RunError("THRESHOLD 0x%x is outside 0x01 to 0xff" % args.threshold)
    if not 0.0 < args.span <= DOPPLER_BINS:
        raise RunError("carrier span %g bins is outside 0 to %g" % (args.span, DOPPLER_BINS))
    for carrier in args.carriers or []:
        if not -DOPPLER_BINS <= carrier <= DOPPLER_BINS:
            raise RunError("carrier %g bins is outside +-%g" % (carrier, DOPPLER_BINS))


def main():
    parser = argparse.ArgumentParser(description="Bursts found against amplitude, from the whole model on single windows.")
    parser.add_argument("--shifts", type=int, nargs="+", default=list(SHIFTS))
    parser.add_argument("--amplitudes", type=int, nargs="+", default=list(AMPLITUDES))
    parser.add_argument("--cases", nargs="+", default=list(CASE_BURSTS))
    parser.add_argument("--jobs", type=int, default=JOBS)
    parser.add_argument("--trials", type=int, default=TRIALS)
    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=THRESHOLD)
    parser.add_argument("--placement", default=PLACEMENTS[0], help="one of %s" % ", ".join(PLACEMENTS))
    parser.add_argument("--carriers", type=float, nargs="+",
                        help="fixed carriers in bins, each a point of its own, in place of uniform carriers")
    parser.add_argument("--span", type=float, default=DOPPLER_BINS,
                        help="half-width in bins of the uniform carriers, at most %g" % DOPPLER_BINS)
    parser.add_argument("--output", default=os.path.join("build", "metric_range"))
    args = parser.parse_args()

    try:
        check_options(args)
    except RunError as error:
        print("FAIL %s" % error, flush=True)
        return 2

    carriers = args.carriers or [None]
    points = [(s, c, a, f) for s in args.shifts for c in args.cases for f in carriers for a in args.amplitudes]
    os.makedirs(args.output, exist_ok=True)
    print("THRESHOLD 0x%02x, MAX_PASSES %d, SNR %.0f dB, %s placement, carriers %s, %d trials a point, %d points, "
          "%d processes" % (args.threshold, MAX_PASSES, SNR_DB, args.placement,
                            "fixed" if args.carriers else "uniform over +-%g bins" % args.span, args.trials,
                            len(points), args.jobs), flush=True)
    print("%5s  %-4s  %5s  %8s  %13s  %5s  %13s  %13s  %5s  %6s  %7s  %8s  %8s  %6s  %7s" % (
        "shift", "case", "LSB", "carrier", "found", "edge", "late found", "sent", "false", "CRC", "cands", "peak",
        "passing", "satur.", "clipped"))

    started = time.time()
    rows = []
    trial_rows = []
    status = 0
    pool = multiprocessing.Pool(args.jobs)
    try:
        pending = [(point, [pool.apply_async(trial, ((*point, n, args.placement, args.span, args.threshold),))
                            for n in range(args.trials)]) for point in points]
        for point, handles in pending:
            results = []
            for handle in handles:
                try:
                    result = handle.get(TRIAL_SECONDS)
                except multiprocessing.TimeoutError:
                    raise RunError("a trial of %s did not finish in %.0f s" % (point, TRIAL_SECONDS))
                if "error" in result:
                    raise RunError("trial %s raised:\n%s" % (result["job"], result["error"]))
                results.append(result)
            if len(results) != args.trials:
                raise RunError("%s has %d trials, %d expected" % (point, len(results), args.trials))
            trial_rows += results
            rows.append(summarize(point, results))
            print_row(rows[-1])
        pool.close()
    except RunError as error:
        print("FAIL %s" % error, flush=True)
        pool.terminate()
        status = 1
    pool.join()

    # Keep what was measured, also after a failure
    write_csv(os.path.join(args.output, "metric_range.csv"), POINT_FIELDS, rows)
    write_csv(os.path.join(args.output, "metric_range_trials.csv"), TRIAL_FIELDS, trial_rows)
    if status:
        print("FAIL %d of %d points measured in %.0f s" % (len(rows), len(points), time.time() - started))
        return status

    if len(rows) != len(points) or any(r["trials"] != args.trials for r in rows):
        print("FAIL %d points with %d trials each expected" % (len(points), args.trials))
        return 1

    print_summary(rows, args.shifts, args.cases, carriers, args.trials)
    print("%d trials in %.0f s, results in %s" % (len(trial_rows), time.time() - started, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
